M1.S.2 10.0 10.0 10.1 10.1
V2.M3.AUX.2 20.0 20.0 20.1 20.1
