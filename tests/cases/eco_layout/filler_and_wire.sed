# the first filler taken out
0,/ FILLER[a-z0-9]*_ASAP7_75t_[A-Z]* /{/ FILLER[a-z0-9]*_ASAP7_75t_[A-Z]* /d}
# the first M2 wire of the nets that ends on a multiple of ten moved by one unit
0,/+ ROUTED M2 ( [0-9]*0 /{s/\(+ ROUTED M2 ( [0-9]*\)0 /\11 /}
