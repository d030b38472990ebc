# 1.2 GHZ GRADE OF REVISION A
# Read by flow/settings.tcl after its own settings when FLOW_GRADE is 1200. The grade keeps revision
# A's RTL, pins, outline, power grid, spare plan and scan, and its period and port budgets come from
# constraints/func_1200.sdc. Every setting that differs from revision A's stands here, with the path
# class of the trial that calls for it (runs/g1200-trial.rst).

