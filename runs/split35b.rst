..
   ============================================================================
   split35b.rst : the window split RTL at 35 %, first route fixed
   ============================================================================

==========================================================================
Run split35b: the window split RTL at 35% with the first route fixed
==========================================================================

1 What ran
==========

``make flow-final FLOW_VARIANT=base THREADS=8`` at commit ``425866c`` (RTL
``5a9d009``) in an empty build folder, with the first global route given
the new routes' adjustment of 0.10 on M4 and M6. Run split35's first route
at 0.15 had kept 4 to 9 overflows of one track above the index RAMs for
two rounds of 30 iterations (``runs/split35.rst``). The run shared the
machine with runs att2 to att4 and was stopped in the second new route of
the global routing stage.

2 Results
=========

Synthesis gave 7,002.1 um2 of cells and a core of 348.894 x 87.210 um at
34.9%. Placed repair ended at +0.6 ps, and the tree added 3,276 hold
buffers. The first global route ended without overflow in 5 min 49 s, so
the fix holds. The figures of the stage, from its log, are given in the
following table. Slack is the flow's estimate on the global routes, with
the wire resistance and capacitance of M3 to M7 at 1.3 times the
platform's.

==============================  =========  =========  =======================
Point                           Setup      Hold       Overflow
==============================  =========  =========  =======================
First route                     -442.0 ps  -98.6 ps   0 (5 min 49 s)
After repair 1                  -119.8 ps  -6.7 ps
New route 1                     -322.0 ps  -76.2 ps   0 (19 min 15 s)
After repair 2                  -202.4 ps  -30.8 ps
New route 2                                           2,886 after 25 iterations
==============================  =========  =========  =======================

The second new route did not converge. Its overflow was all horizontal
and stood at x = 225 to 275 um over the whole height, east of the spine,
where the first new route had none. The repairs on the estimate with the
factor of 1.3 see -442 ps where the platform's values had read tens of
picoseconds on the frozen RTL (run clean3), and each new route gave back
most of the setup that the repair before it had won.

3 Not run
=========

The stage was stopped in the second new route, so no detailed route,
sign-off or comparison of the flow's last figure with sign-off's was
made. The cause of the second new route's overflow east of the spine was
not analysed.
