# eco/signoff_inputs.py writes this file from the ECO's patch (make eco-signoff-inputs), and
# make update-eco-except copies it to eco/frozen_except.toml; sign-off compares the two

# u_apb._163_: removed: drives nothing once the patch has moved its loads
# u_apb._164_: removed: drives nothing once the patch has moved its loads
# u_apb._165_: removed: drives nothing once the patch has moved its loads
# u_seq._0926_: removed: drives nothing once the patch has moved its loads
# u_seq.control_stop_on_error$_SDFFE_PP0P_: added: new flop of the patch, on the clock net of u_seq.control_enable$_SDFFE_PP1P_

[frozen]
except = [
    "u_apb._163_",
    "u_apb._164_",
    "u_apb._165_",
    "u_seq._0926_",
    "u_seq.control_stop_on_error$_SDFFE_PP0P_",
]
reason = "the functional patch of release 1.2 removes 4 cells that drive nothing once their loads have moved, and adds 1 flop on the clock net of the register beside each; every other start cell keeps its place"
