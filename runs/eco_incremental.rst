..
   ============================================================================
   eco_incremental.rst : incremental detailed route of the ECO, runs eco-inc1 to 3
   ============================================================================

=====================================================
Runs eco-inc1 to eco-inc3: incremental ECO route
=====================================================

1 What ran
==========

The ECO (``flow/eco.tcl``) repairs timing on the routed layout and, up to
run clean3, then destroyed every signal wire and routed the whole block
again: 17 iterations in 1 h 23 min on 14 threads at 36.6 GB, with 32
violations left for the route fix (``runs/clean3.rst``, sections 3 and 4).
These runs tried a route that keeps the wires of the nets that the repair
did not change.

Every run read run clean3's routed layout before the ECO
(``base/6_final.odb`` and ``6_final.spef``, read only, linked into this
build folder). The repair ran once, from a scratch copy of ``eco.tcl`` at
``8305f9f`` that also wrote the repaired database and the lists of changed
nets and cells before the detailed route; the route of run eco-inc1 then
followed in the same session. Runs eco-inc2 and eco-inc3 read that
repaired database in a session of their own and ran the committed
unrouting procedures with the flow's detailed-route arguments. Every
router ran on 4 threads, capped at iteration 1 or 2, beside another job's
global route.

The repair gave the figures of clean1 to clean3 exactly: setup -178.7 ps
(TNS -24,756.4 ps) and hold -12.4 ps before it, setup -33.6 ps (TNS
-1,150.3 ps) and hold +10.0 ps after it, on the parasitics read and
estimated. Legalization moved 1,292 unlocked cells (at most 15.5 um). The
repair and the incremental global route took 6 min.

2 Nets routed again
===================

A net counts as changed when one of its pins is new, gone, moved or
reshaped. The pin boxes are compared, so a cell widened in place counts
and a swap of threshold voltage does not. That gave 935 changed nets,
against 916 when only the cells' origins were compared (clean1). A cell
counts as moved when one of its pin boxes changed: 493 cells. The changed
nets had already lost their wires in the incremental global route, so the
unrouting destroyed only the wires of the nets added to them. The
following table gives what each run routed again.

========  ==========================================  ======  =========
Run       Nets routed again                           Nets    Nets kept
========  ==========================================  ======  =========
eco-inc1  changed, and nets with an M1 or M2 wire or  2,275   62,593
          via over a moved cell (1,340)
eco-inc2  changed only                                935     63,933
eco-inc3  changed, the net of the pin that stopped    944     63,924
          eco-inc2, and 8 nets over that pin's cell
========  ==========================================  ======  =========

3 Detailed route
================

The router's iterations 0 to 2 run in its incremental mode whenever some
net keeps its wires: they route only the nets without wires and leave the
kept ones in place. Only from iteration 3 on are kept nets ripped up near
violations. Every iteration still visits every work unit of the die. The
following table gives the counts that the router reported (DRT-0199 at
the end of an iteration, its progress lines within one), the time into
the iteration and the peak resident memory of the session (in the
router's units, MiB / 1000, as in the earlier records).

========  =========  =====================  ============  ==========
Run       Iteration  Violations             Time          Peak RSS
========  =========  =====================  ============  ==========
eco-inc1  0          16,649 at 30 %         7 min 44 s    31.0 GB
eco-inc2  0          10,239 at 30 %         6 min 16 s    25.6 GB
eco-inc3  0          10,312 at 30 %         7 min 28 s
eco-inc3  0          31,676 at the end      26 min 36 s   26.6 GB
eco-inc3  1          19,069 at 60 %         12 min 58 s   26.8 GB
========  =========  =====================  ============  ==========

Run eco-inc1 was stopped by hand once its count at 30 % stood above the
others' and its memory above 30 GB. Run eco-inc2 stopped with DRT-1231
between 30 and 40 % of iteration 0, and run eco-inc3 with DRT-1231
between 60 and 70 % of iteration 1. After iteration 0 of run eco-inc3 the
violations were mostly shorts and end-of-line spacing on M2 to M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Short             5092    343   4350     71   2545    101    542
    eolKeepOut        4194      0   2837      0   2742      0    603

For comparison, the whole reroute of clean3 counted 50,613 after
iteration 0 (13 min 33 s, and 2 h 52 min of processor time, on 14
threads), 20,659 after iteration 1 and 3,408 after iteration 3. Iteration
0 of run eco-inc3 took 1 h 43 min of processor time, 60 % of the whole
route's, for 944 nets routed against 63,933. Clean1's first incremental
try, with 916 changed nets, stood at 10,735 at 30 % before it stopped on
the same pin as eco-inc2, and its later try stopped on the same RAM pin
as eco-inc3 (``runs/clean1.rst``, sections 5 and 8).

4 Pins without access point
===========================

Run eco-inc2 stopped with::

    [ERROR DRT-1231] Pin gen_load\[0\].u_load.compare_mask\[7\]$_DFF_P_/SE does not have access point

The register was not touched, and its scan-enable net ``net20629`` (63
pins) did not change and kept its wires. Two new hold buffers sit in the
rows above and below it. Its one preferred access point is unchanged:
``pin_access`` on the repaired database gave every one of the 218,246
pins of routed nets the same preferred points as the flow's route had
stored. The kept wire's shape over the 1.04 um long pin lies at its far
end (x 199.5 um), about 1 um from the access point (x 198.5 um), near a
border of the router's work units (multiples of 3.99 um in iteration 0).
Where a kept wire meets a pin away from the access point that the router
computes, a work unit can hold the wire's end and not the point. That is
the one cause found that fits, and it was not tested further.

Run eco-inc3 routed that pin's net and the 8 nets with wires over its
cell as well, passed the point where eco-inc2 had stopped, and stopped in
iteration 1 with::

    [ERROR DRT-1231] Pin gen_bank\[4\].u_bank.u_meta.u_ram/wd_in[10] does not have access point

Its net, ``gen_bank\[4\].u_bank.u_meta.write_data\[10\]`` (the RAM pin
and one inverter), was not changed either and kept its wires. Both stops
are on kept nets, which a whole reroute does not have. Each needs a new
session, since the router keeps its own copy of the layout between calls
in one session, and clean1's retries in one session had not converged
(``runs/clean1.rst``, section 5).

5 Result
========

The ECO's route stays the whole reroute by default. The incremental route
is kept behind ``SRL_ECO_ROUTE=incremental``: it compares pin boxes to
find the changed nets, routes the nets over the moved cells again only
when ``ECO_ROUTE_MARGIN`` is set, and on DRT-1231 writes the pin to
``eco_access_pins.txt`` and ends. The ECO's rule then starts a new try
with that pin's net and the nets over its cell added, up to
``ECO_ROUTE_TRIES`` (3) tries. It falls back to the whole reroute when the
tries run out, when the route fails otherwise, or when it leaves more than
``ECO_ROUTE_VIOLATION_LIMIT`` (500) violations. Each try repeats the
repair (6 min on 4 threads). The ECO's log names the route that ran, for
instance::

    [INFO FLW-0995] ECO route: whole reroute (fallback after the incremental route failed); ...

On this layout the incremental route is not a gain. After iteration 0 it
held 34 violations for each net routed, its iterations cost more than half
of the whole route's processor time, and it needed a new session at each
kept net whose pin the router could not reach. An ECO of a few nets, such
as a later change of metal only, may still suit it; that was not tried.

6 Not run
=========

No incremental route ran past iteration 1, so its later iterations, its
final count, its antenna repair and the route fix after it were not
measured. The whole reroute was not run again; its figures are clean3's.
The ECO's make rule with its retry loop and fallback was checked with
``make -n`` only. The route section of the committed ``eco.tcl`` ran on
the repaired database with the router replaced by a stub that raises
DRT-1231: it wrote the pin, read it back in the next session and routed
its net again, and the whole mode logged the fallback line above. No
layout of these runs was written or signed off.
Every memory figure here was taken with another job's global route on the
machine.
