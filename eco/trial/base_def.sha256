70bf54460a543a0743a239f3227b4ad64fe91b5533d6a91979e1d77851111f20  release 2.0 final DEF, written by make eco-base-digest ECO=trial
