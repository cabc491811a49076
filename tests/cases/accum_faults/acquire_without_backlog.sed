# The hot path takes a vertex without a backlog in the queue. The sums stay
# exact, so only the cycle model sees the change in reads and readiness.
s/^  assign acquire = backlog & head_valid/  assign acquire = head_valid/
# Message: bank 0 reads word 21, expected vertex 15
