# 1.2 GHZ GRADE OF REVISION A
# Read by flow/settings.tcl after its own settings when FLOW_GRADE is 1200. The grade keeps revision
# A's RTL, pins, outline, power grid, spare plan and scan, and its period and port budgets come from
# constraints/func_1200.sdc. Every setting that differs from revision A's stands here, with the path
# class of the trial that calls for it (runs/g1200-trial.rst).

# WEST PORT REGISTERS
# The trial's worst class after routing: the 67 paths from cost_* into the slab writer's port
# registers, 63 of them within 15 ps of failing, while their hold slack at the fast corner stood at
# 26 to 32 ps. Each carried five hold buffers from the clock tree stage, where estimated wires and
# arrivals made hold look 15 ps worse than extraction did, and a BUFx2 costs 28.5 ps at the slow
# corner for 11.5 ps at the fast one. The ECO takes a hold buffer out of any path short of the setup
# target whose hold slack stays above the floor without it (flow/hold_trim.tcl).
set eco_trim_setup_target 30.0          ;# ps, setup slack under which a path is looked at
set eco_trim_hold_floor 10.0            ;# ps, hold slack at the fast corner left on the path
set eco_trim_rounds 4

# ECO SETUP TARGET
# Sign-off read the west port paths 3.3 ps below the flow's own extracted timing in run 1 (+15.6 against
# +18.9 ps on the same database, runs/g1200-1.rst), and with the port buffers above the worst of them,
# cost_last, came out at +10.1 ps in the flow, its last buffer driving 8.7 fF at a 72 ps slew. The
# ECO stage's repair aims for this much setup slack on extracted wires instead of revision A's 0.
set eco_setup_margin 15                 ;# ps
