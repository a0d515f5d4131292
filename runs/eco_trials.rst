ECO stage trials (e1, e2)
=========================

The ECO stage (``flow/eco.tcl``, run by ``make LEVEL-eco`` after ``8_final``) repairs the routed layout against sign-off's own extraction of it. It extracts ``8_final`` with ``signoff run --only parasitics -D database=...``, repairs setup, slew and capacitance with the slow corner loaded and hold with the fast one, keeps every unchanged cell locked through legalization, routes the changed nets in the same session as the incremental global route (so that the guides match the wires), fills, writes ``9_eco`` and extracts it again for the after figures. Sign-off, the hand-off views and the top's GDS merge read ``9_eco``. It was tried on the layouts of the build before the RTL change of commit 9c23083, because those were the routed databases at hand; the recorded runs b20, b21 and t19 were signed off on ``8_final`` before the stage joined the flow.

Run e1: the partition b16
-------------------------

``build/ecc_channel/reports/9_eco_summary.txt`` of the trial:

==================================== ======== ========
figure (sign-off's extraction)       8_final  9_eco
==================================== ======== ========
setup WNS at SS (ps)                 -19.6    +12.0
setup TNS at SS (ps)                 -144.0   0.0
hold WNS at FF (ps)                  +1.2     +3.4
slew and capacitance misses          0        0
cells                                40,406   40,407
router violations                    3        0
==================================== ======== ========

The setup pass resized one cell and changed 4 nets, the hold pass added one buffer and changed 2 nets, and the detailed route routed 6 nets. An earlier trial that routed in a session of its own stopped on guides that no longer matched the wires. Destroying the wires of every net whose pins changed, and routing in the session that made the incremental guides, cured it.

Run e2: the top t13
-------------------

==================================== ======== ==================================
figure (sign-off's extraction)       8_final  after the repair passes
==================================== ======== ==================================
setup WNS at SS (ps)                 -83.8    +5.2 (setup pass)
setup TNS at SS (ps)                 -8,125
hold WNS at FF (ps)                  -52.4    repaired with 3,055 added cells
hold TNS at FF (ps)                  -17,906
==================================== ======== ==================================

Unbuffering stopped on routes read back from the database (RSZ-0074), so the setup pass at the top repairs by Vt swap, sizing and pin swap only (40 cells resized). The incremental global route warned of congestion. The detailed route of the changed nets had not finished when these records were written, so the top's ECO has no after figures and no extraction of ``9_eco``.

Not run
-------

The stage on the current builds b20 and t19, and a sign-off run of any ``9_eco`` database.
