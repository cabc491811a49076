# The APB end's last-seen acknowledge is cleared by the core reset only, so
# after an APB reset alone it differs from the cleared acknowledge toggle and
# the next access completes on a stale acknowledge.
s/^      acknowledge_seen <= 1'b0;$/      acknowledge_seen <= acknowledge_seen \& ~core_in_reset;/
