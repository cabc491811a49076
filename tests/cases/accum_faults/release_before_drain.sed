# The hot vertex is given up while triangles still wait in the slot buffer.
s/^  assign release_hot = hot_valid & hot_clean & drain & ~head_valid;$/  assign release_hot = hot_valid \& hot_clean \& ~head_valid;/
# Message: bank 0 read enable 1, expected 0 with 1 queued
