Run records
===========

``runs.csv`` has one row for each run that decided something, and each row
with a record names it by its run name in a ``.rst`` file of this folder. The
``commit`` column gives the commit that recorded the run; the run itself was
made on the files that this commit brought in. Slacks are in ps at SS (flow
estimates on placement or global-route parasitics, except the ``signoff_``
rows), ``hold_ps`` is the worst hold slack, ``overflow`` the global-route
overflow, ``drc`` the router's markers, ``cells`` the placed instances
without fill and taps, and ``area_um2`` their cell area. ``signoff.csv`` holds
the figures of the last recorded whole sign-off of each level, which sign-off
compares against. The pictures are the routed top (``ingress_cluster_route.png``)
and partition (``ingress_port_route.png``).
