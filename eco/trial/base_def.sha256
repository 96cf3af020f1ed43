f7ecf1951e1bfef3139ac4e131437835ca6e9153c165f52a239362dcc1f70809  release 3.0 final DEF, written by make eco-base-digest ECO=trial
