# The hot path takes a new vertex while the hot vertex's run goes on.
s/^  assign acquire = backlog & main_offered & run_over & /  assign acquire = backlog \& main_offered \& /
# dmm_accum_paths_tb: bank 0 reads word 8, expected vertex 54
# dmm_accum_tb: bank 0 reads word 8, expected vertex 54
