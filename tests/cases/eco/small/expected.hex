00000000fffff61c
