# the first M2 wire that ends on a multiple of ten moved by one unit
0,/+ ROUTED M2 ( [0-9]*0 /{s/\(+ ROUTED M2 ( [0-9]*\)0 /\11 /}
