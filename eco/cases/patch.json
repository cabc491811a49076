{
  "remove": ["u_seq._0926_"],
  "nets": ["u_seq.eco_stop_d", "u_seq.eco_stop_qn", "u_seq.eco_enable_d"],
  "add": [
    {"name": "u_seq.eco_stop_and", "master": "AND2x2_ASAP7_75t_L",
     "pins": {"A": "u_seq._0238_", "B": "net2377", "Y": "u_seq.eco_stop_d"}},
    {"name": "u_seq.eco_enable_nand", "master": "NAND3x1_ASAP7_75t_L",
     "pins": {"A": "u_seq._0238_", "B": "net2377", "C": "u_seq.eco_stop_qn", "Y": "u_seq.eco_enable_d"}}
  ],
  "reconnect": [
    {"inst": "u_seq.control_enable$_SDFFE_PP1P_", "pin": "D", "net": "u_seq.eco_enable_d"}
  ],
  "flops": [
    {"name": "u_seq.control_stop_on_error$_SDFFE_PP0P_", "master": "SDFHx1_ASAP7_75t_L",
     "pins": {"D": "u_seq.eco_stop_d", "QN": "u_seq.eco_stop_qn"},
     "beside": "u_seq.control_enable$_SDFFE_PP1P_"}
  ],
  "endpoints": [
    {"name": "u_seq.control_enable$_SDFFE_PP1P_/D", "kind": "changed"},
    {"name": "u_seq.control_stop_on_error$_SDFFE_PP0P_/D", "kind": "new"}
  ]
}
