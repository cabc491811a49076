Planted fault for make test-check-against-release: base holds release 1.1's sign-off
figures of route 9 (hold, setup, IR by rail) and two DRC markers; eco is a copy with
hold at FF in func 3 ps lower, the VSS drop 0.06 points higher and one marker more.
Each must fail eco/against_release.py.
