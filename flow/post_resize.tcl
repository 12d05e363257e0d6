# Setup repair after placement

# Scan stitching after global placement joins ports to lane pins across the
# die, and placement repairs only slew and load, so those nets stay unbuffered
# until after the tree (484 ps on one 230 um net). The SDC is read again for
# the exceptions on the lockup latches that stitching added, and one setup
# pass buffers what misses.
read_sdc $::env(OPALEYE_SDC)
estimate_parasitics -placement
repair_timing -setup -verbose
