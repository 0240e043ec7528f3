grt-g: slew repair after the antenna diodes
===========================================

Sign-off on route-f found 87 pins over the slew limit at the slow corner
(worst ``ANTENNA_2827/DIODE`` at 1.006 ns against 0.75 ns), all on nets that
the antenna repair at global route had loaded with diodes. That repair ran
after the last slew repair, and inserted 5,117 diodes in three rounds. These
trials reran route-f's global-route stage from its clock-tree database with
the repair order changed, at four threads.

First trials
------------

Repairing slew again straight after the antenna repair stopped the stage
twice::

   [INFO GRT-0015] Inserted 2 diodes.
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The first trial estimated the wires ahead of the antenna repair and went
straight into the second repair. The second trial also estimated them afresh
between the two, and stopped at the same point. The estimator registers for
database callbacks when it estimates, so the diodes that the antenna repair
then inserts are recorded as changes. A re-estimate does not clear that record,
and the next repair refuses to start while it is not empty. The fix is to
estimate only inside each repair, right before it, and never between the first
repair and the antenna repair.

Third trial
-----------

With that order the stage ran to the end in 24 minutes (route-f's took 22):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first repair with 30% margins
     - 2,712 slew and 96 capacitance misses, 2,489 cells resized, 354 buffers
   * - antenna repair, 5 rounds
     - 1,488 violations, 397 jumpers, 5,122 diodes, 2 violations left
   * - second repair with 30% margins
     - 161 slew and 29 capacitance misses on the diode-loaded nets,
       151 cells resized, 35 buffers
   * - antenna repair, 3 rounds
     - 18 diodes, 2 violations left for the repair after detailed routing

The only misses left by the stage's own check were the capacitance of three
SRAM outputs in route-f's netlist, whose read registers sat across the
channel (0.05 to 0.08 pF against the macro's 0.03 pF). The closing run's RTL
registers every read beside its pin, so those nets are short there.

Pilot run
---------

A pilot of the whole flow on the RTL before the freeze changes, with these
hooks, stopped at the placement check at the end of the stage::

   [INFO GRT-0015] Inserted 1 diodes.
   [WARNING DPL-0011] Padding check failed (1).
    clock_mux/reset_a/stages\[0\]$_DFF_PN0__79
   [ERROR DPL-0033] detailed placement checks failed.

The antenna repair places its diodes without the cells' padding, and this one
sat beside a fixed flop of the clock switch. The stage now legalizes the
design once more after the last antenna repair, with incremental global
routing around it, before it checks the placement.
