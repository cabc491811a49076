power: load window 4376 to 16314 ns, standard cells 7.679 mW (sequential 2.553, combinational 3.329, clock 1.798), macros 53.105 mW left out, 100.0% of pins annotated
power: idle window 16920 to 21364 ns, standard cells 0.776 mW (sequential 0.141, combinational 0.101, clock 0.534), macros 1.808 mW left out, 100.0% of pins annotated
