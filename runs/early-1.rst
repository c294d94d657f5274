Early sign-off on the placed design
===================================

Run early-1 is ``make early`` on the placed DEF of run place-2 (commit 6eb66ba): the sign-off's lock, tap, constraint and exception checks in every mode and corner, with ideal clocks and no parasitics. It took about six minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 27 s
           note: only taps were judged, by the rows and by the 74714 of 74714 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  constrained  26 of 26 items passed, 364 s
           note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
   PASS  sdc          30 of 30 items passed, 366 s
   figures: timed_endpoints=1.2407e+05 exceptions=18 excepted_endpoints=432 max_delays_ns=10.709
   SIGNOFF PARTIAL pag (not signed off): 5 passed

The verdict is PARTIAL by design: an early run leaves out slack, placement legality, clock latencies and what a port delay counts from, which only the whole run judges. The two reset inputs are bounded by set_max_delay alone, as the constraints intend.
