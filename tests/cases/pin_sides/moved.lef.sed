/PIN res_valid$/,/END res_valid$/ s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.084 \2 ;/
