# the sequencer's stop-on-error register taken off its clock net
s/ ( u_seq\.control_stop_on_error[^ ]* CLK )//
