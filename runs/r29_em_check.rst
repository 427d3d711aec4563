R29: electromigration check on release 1.6's layouts
====================================================

Run at commit 85876d4 on the final layouts and sign-off results of release
1.6 (top d60633c, lane 858746f), the same masks as release 1.6.1.
``make check-em`` took 30 s; ``make check-em-bad`` and ``make handoff``
passed. The check's excerpt is in ``r29_em_check.txt``.

Plan, review and first run
--------------------------

Section 19 of the specification was written first (commit ac74e06). Short
probes ran before it on the final layouts: the place-and-route tool's grid
solver with the workload, the nets' slews and capacitances, and the SRAM's
layout, whose via3 counts along its ring bars section 19.2 cites. A first
estimate of every net's whole charge at the fast corner put the worst lane
and top nets under their limits; the check's method, set afterwards by the
section and the review, gives the result below. The review
(design review, section 9) ran on that text. Its findings E1 (tapered pin
wires), E2 (coupling), E3 (maximum capacitance), E5 (vias at n = 1), E6
(glitches on vias), E9 (lane feed vias) and E10 (lane output loads) went
into the judge before the results below; section 19 was brought up to date
with them.

The first grid solve of scan shift let static timing carry every flop's
toggle through the logic. It gave 117 mW a lane, against 16.9 mW for the
workload at 100 MHz, and 116 grid items over their limits at the top. A
zero-delay view bounds every net at one transition a shift cycle, which
gives 19.3 mW a lane; the timer's propagation treats each gate's inputs as
independent and in the lanes' adders and comparators counts several
transitions a cycle on nets that switch at most once. The check solves the
bound (specification, section 19.4).

Result
------

The grid passes at both levels, with the workload and scan shift: the
worst grid via is a single-cut via4 on a top met4 strap between two lanes
(1.03 mA, 89.0% of its 100 C limit at n = 1, 41.2% of the kit's figure).
The fast corner draws the most current at both levels (lane 8.65 mA, top
65.8 mA a net on the workload), and the feeds carry it to within 1%.

Signal nets fail at both levels.

==========  ======================  =====================  ==========================================
Level       Segments over (nets)    Worst                  Driver and wire
==========  ======================  =====================  ==========================================
mte_lane    22 (14 clock)           109.9%                 clkbuf_16 clock leaf, met1 0.14 um, 0.64 mA
mte_top     178 (14 clock, 33       198.8% clock,          clkbuf_16 trunk clk_core_channel_1_net,
            data)                   146.1% data            tapered met1 0.14 um, 1.15 mA; buf_12 net8937
==========  ======================  =====================  ==========================================

Before the review's findings were taken in (coupling once, fast-corner
capacitance, vias at n = 2, tapered wires at the rule's width), the same
layouts gave a lane at 77.9% and a top at 94.2%: the findings E1 to E3 turn
them into failures. With tapered wires at default width alone, the top's
clock trunk drivers were already over (131%).

Bad inputs
----------

The strap narrowed to 0.20 um near its east feed failed at 134% of its
limit there. The clock rate doubled put 78 clock segments over against
22. A SPEF without clk_core_tap4_net, a solve log without its last EM
section, a current file with a cut line and a solve given one second each
failed with their reason. The 18 small cases reached their verdicts.

Not done
--------

The fix (specification, section 19.8) was not made in this run, so
release 1.7 is not released, and no sign-off, rebuild or release run was
made for it. The grid was not solved with one feed per strap (E12), and
the SRAM bars were not judged with a whole macro on one bar (E9); both
are listed.
