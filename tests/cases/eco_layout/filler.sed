# the first filler taken out
0,/ FILLER[a-z0-9]*_ASAP7_75t_[A-Z]* /{/ FILLER[a-z0-9]*_ASAP7_75t_[A-Z]* /d}
