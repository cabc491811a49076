# A taken triangle that names the hot vertex does not restart the count of
# quiet triangles, so the run ends two triangles after the take.
s/^    end else if (taken && hot_named) begin$/    end else if (1'b0) begin/
# dmm_accum_paths_tb: update_ready 0, expected 1
# dmm_accum_tb: update_ready 0, expected 1
