power: load window 4376 to 16314 ns, standard cells 7.680 mW (sequential 2.554, combinational 3.329, clock 1.797), macros 53.105 mW left out, 100.0% of pins annotated
power: idle window 16920 to 21364 ns, standard cells 0.792 mW (sequential 0.143, combinational 0.102, clock 0.547), macros 1.808 mW left out, 100.0% of pins annotated
