0ed09658ff0eae5469a9ea0bee6f9d1ca27c24d599e8cbe37e60cdeaf49ce18d  release 1.0 final DEF, written by make rev1-base-digest
