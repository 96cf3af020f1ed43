44a84ef8ad4cdc6db40a263e2dc3a8b5e0966a16dc66034d0945e5e6011a69a8  release 3.0 final DEF, written by make eco-base-digest ECO=trial
