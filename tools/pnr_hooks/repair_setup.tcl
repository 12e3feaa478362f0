# Setup is repaired by sizing and pin swaps alone. The router's default also takes out and puts in
# buffers throughout: after the clock tree it removed 2,154 and inserted 4,628 for 3 failing endpoints.
repair_timing -setup -setup_margin $::SETUP_MARGIN -sequence size,swap
