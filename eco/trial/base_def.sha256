86979cbd027bec9a0530de4acf6eae16941ecaea95c2a3572755341f492b83af  release 2.0 final DEF, written by make eco-base-digest ECO=trial
