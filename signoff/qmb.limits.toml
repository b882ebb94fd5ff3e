# Partition QMB, placed four times in qm
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]
