# the first new gate on a net of the changed unit takes another function
0,/"pins": {[^}]*"u_result\./{
/"pins": {[^}]*"u_result\./{
s/"OR2x2_ASAP7_75t_L"/"AND2x2_ASAP7_75t_L"/
t
s/"AND2x2_ASAP7_75t_L"/"OR2x2_ASAP7_75t_L"/
t
s/"NAND2x1_ASAP7_75t_L"/"NOR2x1_ASAP7_75t_L"/
t
s/"NOR2x1_ASAP7_75t_L"/"NAND2x1_ASAP7_75t_L"/
t
s/"XOR2x1_ASAP7_75t_L"/"OR2x2_ASAP7_75t_L"/
t
s/"AOI21x1_ASAP7_75t_L"/"OAI21x1_ASAP7_75t_L"/
t
s/"OAI21x1_ASAP7_75t_L"/"AOI21x1_ASAP7_75t_L"/
t
s/"INVx2_ASAP7_75t_L"/"BUFx4_ASAP7_75t_L"/
}
}
