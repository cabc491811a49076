# The hot sum is written back in a cycle in which the main path also writes,
# and the hot write takes the port.
s/^  assign write_back = hot_valid & ~hot_clean & ~hot_issue & ~hot_write & ~valid_operand;$/  assign write_back = hot_valid \& ~hot_clean \& ~hot_issue \& ~hot_write;/
# Message: bank 3 writes word 5, expected vertex 46
