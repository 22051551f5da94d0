.. ============================================================================
.. top_eco_37d6f44.rst
.. The top's ECO again, with clock gates kept out of the port-register delays
.. ============================================================================

Top ECO With the Clock-Gate Fix, at Commit 37d6f44
==================================================

A clean clone of commit 37d6f44 was given a copy of run final_02dd76e's
build folder, and ``make NUM_THREADS=8 top-eco top-gds top-netlist`` ran
in it. Every stage before the ECO reported "inputs unchanged"; the ECO
reran because ``flow/lib/eco.tcl`` had changed (clock gates skipped when
delaying early port registers).

1 ECO
-----

The stage took 43 minutes. The flat lists gave the same 406 endpoints and
299 raised clock pins as in run final_02dd76e; no port register was delayed
(``Port registers delayed: 0``, against 6 clock gates before), and hold
repair inserted 679 buffers (833 before). The route converged in its first
attempt: 4,065, 541 and 435 violations, then down to 1 and 0 (the log's last counts). After extraction the
top's own session gave setup +35.3 ps and hold +3.3 ps.

2 Checks
--------

Only some checks were run, in the session's last half hour:
``signoff run signoff/vpu_top.toml --only clocks,slack,electrical`` (own
output folder, -j 8), and flat timing at FF in both modes and at SS in the
functional mode, on the ECO's own extraction (``eco.spef``) and the lane's
views SPEF, the same extraction rules as sign-off's. DRC, LVS, IR and the
rest of sign-off were not run on this layout.

============================  ==========================================================
Check                         Result
============================  ==========================================================
slack                         PASS, 36 of 36 items
electrical                    PASS, 13 of 13 items
clocks                        16 of 17 items: port skew passes; the one failure is the pending row for port skew, under which nothing fails any more (row removed)
flat timing, func SS          setup +10.2 ps, hold +11.9 ps, PASS
flat timing, func FF          setup +268.6 ps, hold -7.5 ps, FAIL
flat timing, shift FF         setup +4,355.4 ps, hold -7.5 ps, FAIL
============================  ==========================================================

The flat hold miss is the same endpoint as before,
``u_lane0/sl_rd_valid_reg`` into ``u_scoreboard.lane_sl_rd_valid_reg``
(-7.5 ps), the next +0.1 ps. This layout is not in ``build/`` of the
main checkout and is not the one that README's figures describe.
