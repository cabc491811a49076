# vertex-store reads in every cycle of the triangle pass, a triangle handed over or not
s/^  assign vs_read = tri_valid_out & tri_ready_out;$/  assign vs_read = 1'b1;/
