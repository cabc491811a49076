# vtx_ready is set, not cleared, by the reset, so a beat offered in reset is
# acknowledged and lost.
s/^      vtx_ready <= 1'b0;$/      vtx_ready <= 1'b1;/
