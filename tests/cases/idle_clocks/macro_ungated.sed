# the macro's clock pins taken off its gate onto the clock port, as the
# vertex-store replicas of release 1.0 are hung on the trunk
s/\.\([rw]clk\)(u_keep_clock)/.\1(clk)/g
