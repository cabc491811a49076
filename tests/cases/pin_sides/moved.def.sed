/- res_valid + NET/,/;/ s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) )/\1 ( 42 \2 )/
