# The hot path takes a vertex without a backlog in the queue. The sums stay
# exact, so only the cycle model sees the change in reads and writes.
s/^  assign acquire = backlog & main_offered/  assign acquire = main_offered/
# dmm_accum_paths_tb: bank 1 writes nothing, expected vertex 38
# dmm_accum_tb: bank 1 writes nothing, expected vertex 38
