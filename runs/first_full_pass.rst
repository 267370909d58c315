First full pass of both levels (R4 to R7)
=========================================

Both levels were built from the files of commit b6ebe5c (RTL unchanged since
15fc58f) with ``make gds-lane`` and ``make gds-top picture-top`` on eight
threads, then judged by ``make signoff-lane`` and ``make signoff-top`` (whole
runs, both modes, every check). The lane reached GDS in under five minutes and
the top in under eight. Figures below come from the stage reports
(``build/<level>/reports/*.figures.txt``) and from each run's ``report.json``.

Layout
------

=========================  ===========  ===========
figure                     lane (R4)    top (R5)
=========================  ===========  ===========
placed cells, final        33,372       13,871
cell area (um2)            4,682        1,746
utilization                44.8%        n/a
slow setup WNS (ps)        +161.7       +49.6
fast hold WNS (ps)         +14.9        +8.9
router markers             0            0
=========================  ===========  ===========

The lane's global route left an overflow of 2 after repair, which the
incremental pass rerouted. The top's tree adds about 550 ps of latency at the
slow corner against 234 ps in the lane.

Sign-off
--------

The lane run (R6) failed only on mutants and is open on its run record::

    FAIL  mutants      1 of 2 items passed, 1000 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir           2 of 2 items passed, 775 s
    PASS  drc          3 of 3 items passed, 939 s
    SIGNOFF FAIL ibwt_lane (not signed off): 26 passed; failed: mutants; open: record

Lane figures: setup slack +168.9 ps (func, SS), hold slack +15.0 ps (FF), clock
skew 21.3 ps, IR drop 0.50% (limit 1%), power 85.8 mW of which 80.7 mW in the
memories, no DRC violations beyond the classes that stock blocks show. The M5
straps at half the M6 pitch brought the drop from 1.50% in the earlier trial to
0.50%.

The top run (R7) failed on IR drop, one port buffer and the levels check::

    FAIL  electrical   12 of 13 items passed, 1652 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_tready
    FAIL  ir           0 of 2 items passed, 2321 s
            fail drop/VDD: 6.3497 % (at most 2), 44.4 mV at u_lane0 (100, 329.452)
            fail drop/VSS: 6.1606 % (at most 2), 43.1 mV at u_lane0 (100, 329.288)
    FAIL  levels       0 of 1 items passed, 0 s
            fail ibwt_lane: build/signoff/ibwt_lane.full/report.json says FAIL
    SIGNOFF FAIL ibwt_top (not signed off): 26 passed; failed: ir, electrical, levels, record

Top figures: setup slack +27.1 ps (func, SS), hold slack +9.7 ps (FF), power
379.6 mW with the four lanes counted at their own run's power, mutants 93.3%,
lines 100% and branches 99.7%.

Diagnosis and next steps
------------------------

The top's grid now carries each lane's load (85.8 mW a lane, from the lane's
own run), as the second review asked, and the worst drop lies over lane 0. The
M8 and M9 straps and the bump lattice were sized before that load was counted,
so they must be made denser over the lanes; the cause has not been analysed
further yet. Why the port buffering left ``out_tready`` unbuffered has not been
read yet either. The lane's mutant survivors need sharper bench checks (see
``signoff/pending``). Flat timing and the scan shift simulation were not run.
