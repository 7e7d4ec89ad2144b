Kit's extra DRC rules and stricter antenna deck on the layouts of record
=========================================================================

Run on 2026-12-28 on the GDS of the hand-off views (``build/handoff/REV/``,
byte for byte the final GDS of the seventh closure layout and of ECO
round 8), beside the first clean build.

Stricter antenna deck
---------------------

The kit's ``antenna.drc`` changed as the sign-off's help on closing for
ihp-sg13g2 gives it (a net counts as protected only by a diode of over
0.16 um2 on the net itself, not by a driver that only a higher metal
joins), run with KLayout at four threads: ``klayout -b -r strict.drc -rd
input=... -rd topcell=irx_top -rd report=... -rd threads=4``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Time, memory
     - Markers
   * - rev135, seventh closure layout
     - 37 min 38 s, 4.5 GB
     - 8: one pair of gates of ``u_core/u_pass/u_cube/u_port_a1_s3/rdata[0]``
       (``sg13g2_sdfrbpq_2``, at 2040.4, 2125.3 um, the D or SCD input,
       not told apart) at a cumulative ratio of 201.2 against 200,
       reported once for each of Metal4, Metal5, TopMetal1 and TopMetal2
       (``Ant.b``); the help gives up to 220 as a ratio that may stand
   * - rev140, ECO round 8
     - about 38 min
     - 0

The marker of rev135 is left as it is and listed as a weakness: it is
0.6% over the rule, on one input of one register.

Extra DRC rules
---------------

``signoff run`` with a copy of ``signoff/irx_top.toml`` whose ``[decks]``
sets ``extra_rules = true`` (not committed; the committed configuration
leaves them out, as a release at this size does), ``--only drc -j 3``, on
rev135 (``build/signoff/drc_extra135``): **FAIL**, 3 of 4 items passed, in
5,398 s::

  FAIL  drc          3 of 4 items passed, 5398 s
        fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (420.72, 393.12) in irx_top

The marker (420.41, 392.94 to 421.03, 393.30 um, 0.22 um2) is the pSD of
a lone ``sg13g2_fill_1`` (``FILLER_0_57``) at the right end of the core's
bottom row, beside the SRAM strip ``u_sram_a2_s0``. The 57 sites to its
left were empty: the seventh 135 MHz ECO round had left a triangle of
315 row sites (151 um of row) empty in the core's bottom-left corner, where
the flow's own final database and the first round's layout were full
(the sixth round had left 15 sites there). In the core's
bottom row no row below joins the cell's pSD to another, so it stands
alone under 0.25 um2. rev140's round 8 left 732 sites empty in the same
corner.

Cause: the fill that ``flow/eco.tcl`` places at the end of its long session
leaves those sites empty; read again in a new session, ``filler_placement``
filled them (49 cells on the seventh round's layout, 0 sites left). Why the
long session sees them as taken was not traced; the triangle spreading from
the core's corner is the shape that the legalizer's search leaves where new
cells start at the origin.

Fix (commit ``be389ff``): every ECO round ends with ``flow/eco_refill.tcl``
in a session of its own, which fills again and fails if any row site stays
empty. The own check ``check_row_fill`` counts empty sites on a layout and
fails on any; ``check_row_fill_bad`` shows it failing on the final layout
with 20 fill cells taken out (69 empty sites). On the two layouts of record,
made before the fix, it fails (315 and 732 sites), and both are open in
``signoff/pending``.

The refilled copy of the seventh round's layout (``eco_refill.tcl`` in the
ORFS run, 11 s; GDS streamed, sealed and filled by ``make -f flow/Makefile
eco_gds``, 5 min) was run through the same extra rules
(``build/signoff/drc_extra135r``, ``-j 6``, a copy of the rev135
configuration with ``[files]`` naming the refilled database and GDS):
**PASS**, 3 of 3 items passed, in 5,188 s; the pSD.k item is gone::

  PASS  drc          3 of 3 items passed, 5188 s

That copy is not a layout of record: making it one takes a whole sign-off
run of it, which was not run. The clean build carries the refill from its
fifth 135 MHz round on.

On the clean build's rev135 layout
----------------------------------

Run on 2026-12-29, at commit ``7e15c65`` of the clone, on the clean
build's rev135 ``build/irx_top/final.gds`` (the GDS that its SIGNOFF PASS
read, ``runs/clean-build-1.rst``), beside a trial of the 140 MHz round.

Extra DRC rules: ``signoff run`` with a copy of ``signoff/irx_top.toml``
whose ``[decks]`` sets ``extra_rules = true`` (not committed), ``--only
drc -j 3``: **PASS**, 3 of 3 items passed, in 5,597 s::

  PASS  drc          3 of 3 items passed, 5597 s

Stricter antenna deck (the same ``strict.drc`` as above, four threads,
01:05:22 to 01:47, about 42 minutes): 20 markers, ``Ant.b`` on Metal3,
Metal4, Metal5, TopMetal1 and TopMetal2 for each of two pairs of gates, at
cumulative ratios (the deck's ``sum_m1_m3``) of 201.4 and 202.4 against
200:

.. list-table::
   :header-rows: 1

   * - Gates (marker boxes)
     - Cell at that place (read from the database)
     - Ratio
   * - 2204.02 to 2205.04, 1610.87 to 1613.34 um
     - ``u_core/u_pass/g_lane[1].u_lane/s2_k2[54]$_DFF_P_``
       (``sg13g2_sdfrbpq_1``), its D or SCD input, not told apart
     - 201.4
   * - 1206.86 to 1206.99, 1595.75 to 1598.14 um
     - ``u_core/u_pass/u_cube/u_port_a2_s0/hold15771``
       (``sg13g2_dlygate4sd3_1``), input A
     - 202.4

Both lie under the ratio of 220 that the sign-off's help on closing
(ihp-sg13g2) gives as one that may stand; they are left as they are and
listed as a weakness. The stricter deck was not run on the rev140 layout
of this build, which failed the sign-off's own antenna check.
