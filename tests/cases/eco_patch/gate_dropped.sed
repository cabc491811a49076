# the first new gate on a net of the changed unit left out, its output net
# kept
0,/"pins": {[^}]*"u_result\./{/"pins": {[^}]*"u_result\./d}
