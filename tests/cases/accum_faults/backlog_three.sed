# The hot path may take a vertex from three queued entries instead of four.
s/^  assign backlog = count >= 4'd4;$/  assign backlog = count >= 4'd3;/
# Message: bank 2 reads word 12, expected vertex 37
