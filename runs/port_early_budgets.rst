Port partition, early sign-off with port budgets
================================================

``signoff/ingress_port.toml`` had no ``[[timing.port]]`` entries, so the
early run held the partition's ports to nothing of its own. Entries now give
each group of ports the budget that the constraints derive (doc "Port
partition implementation", section "Port budgets"): the lanes against the
rx_clk pin in func mode, 2,500 ps for the lanes and ``rx_rst_n`` in shift
mode, 280 ps for credit return, 320 ps for core inputs, 300 ps for core
outputs, 2,000 ps for the scan ports in shift mode, and the driving cell
(``BUFx2_ASAP7_75t_R``) and 4 fF load of every port. These entries are the
partition's own and are not locked.

The run on the placed DEF of run 7 of "Port partition, shift-mode hold"::

   signoff run signoff/ingress_port.toml --early \
       build/flow/ingress_port/results/asap7/ingress_port/base/3_place.def \
       --out build/signoff/port_early

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  constrained  19 of 19 items passed, 121 s
   PASS  sdc          22 of 22 items passed, 121 s
   SIGNOFF PARTIAL ingress_port (not signed off): 5 passed

An earlier run failed its exceptions item on two ``set_false_path`` lines
with no reason. The constraints were edited while it ran, which is the
likely cause, since the same statements passed in the run above.

An early run judges neither slack nor what a port delay counts from, so the
budgets against the mean clock arrival are checked only by a whole run,
which was not made.
