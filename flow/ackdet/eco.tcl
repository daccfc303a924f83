# repair at sign-off parasitics
# Setup repair sizes and swaps only. Its buffering moves rebuild a net from the kept guides, which reach only some
# of a changed net's pins, and stopped on them (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence unbuffer,sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
