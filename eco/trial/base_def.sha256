8a25324bc47888e1de1f4b1709e1ab6fbb77a7d7a778f93f9bb19a0468142c8e  release 3.0 final DEF, written by make eco-base-digest ECO=trial
