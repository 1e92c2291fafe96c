pair-1: two abutted macros
==========================

The pair is built by ``make pair`` from ``rtl/mti_pair.sv`` and the scripts
in ``flow/mti_pair``. Yosys elaborates the netlist with ``mti`` as a black
box. It holds two instances, ``stack[0]`` in the south and ``stack[1]`` in
the north, and ``fill_out`` of ``stack[0]`` drives ``fill_in`` of
``stack[1]``. Every other port of both instances is a port of the pair,
indexed by the instance's place in the stack (``req_data[1:0][63:0]``,
``clk[1:0]`` and so on), and none is left unconnected. That includes
``strap_inst[1:0][1:0]``. The two macros cover the whole die, which leaves
no room for tie cells, so the integrator ties the straps: 0 and 1 for the
lower half of a stack of four, 2 and 3 for the upper half.

OpenROAD sets a die of two macro outlines, 280 x 840 um, and places both
instances R0 and fixed at y = 0 and 420 um. It adds no rows, cells or
wires. Each signal port of the pair takes the shape of its instance pin,
which lies on the die edge, and VDD and VSS get one M9 pin over each joined
strap, 840 um long. KLayout then writes the GDS from the pair's DEF with the
macro's own GDS in place of its abstract.

Abutment check
--------------

The flow stops unless every ``fill_out`` pin of ``stack[0]`` lies on its
``fill_in`` pin of ``stack[1]``: both on one net of the netlist, on the same
layer, over the same x span, and meeting edge to edge on the seam at
y = 420 um. Each full-height M9 strap of ``stack[0]`` also needs a strap of
``stack[1]`` above it.

::

   pair: abutment of the fill bus, 142 of 142 pins meet on the seam at y 420.0 um
   pair: VDD, 13 straps joined on the seam
   pair: VSS, 13 straps joined on the seam
   pair: 1558 signal pins

A copy of the abstract with ``fill_out_data[7]`` moved 48 nm east stops the
flow with exit code 1:

::

   pair: abutment fault: fill_out_data[7] spans x 127.632 to 127.656 um and fill_in_data[7] 127.584 to 127.608 um
   pair: abutment fault: 141 of 142 fill_in pins are joined

Layout checks
-------------

No routed macro existed for this run. It used the placement of ``top-10``
(d3391a1), with an abstract written by ``write_abstract_lef`` from the
placed database and a GDS streamed from its DEF with the kit's cells and
the tile's GDS. That layout holds the macro's power grid, cells, tiles and
pins, but no signal wires, and its SRAMs are empty cells, as the kit ships
them. The pins and straps are those of every later stage, since the flow
places them at the floorplan.

The sign-off command's ``lvs`` and ``drc`` ran with the macro's views
overridden (``-D macro_lef=... -D macro_gds=...``). Besides sign-off's
``drc``, which checks a fifth of the die's 10 um windows, ``make pair-seam``
runs the flow's deck over the whole seam, 3 um into each macro, once
abutted and once with ``stack[1]`` lifted by 10 um, and fails on any
marker that only abutment gives. A 10 nm M2 gap planted across the seam of
a stand-in fails it with one ``M2.S.1`` marker.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Check
     - Result
     - Time
   * - ``make pair``
     - 142 of 142 fill pins and 26 straps joined
     - 12 s
   * - ``lvs``
     - 7 of 7 items pass: 1,560 ports labelled, 1,702 nets with no open
       and no short, the macro traced to its pins
     - 68 min, 19 GB
   * - ``drc``
     - not finished: still running when the session ended, so no result
     - over 90 min
   * - ``make pair-seam``
     - 9,907 markers abutted and 9,907 apart, none added by abutment
     - 15.5 min

The 9,907 markers of the seam band are the macro's own and fall in rules
that stock blocks break too:

::

   V6.M7.AUX.2  4340
   V7.M8.AUX.2  3822
   V4.M5.AUX.2  1156
   V2.M3.AUX.2   289
   V5.M6.AUX.2   288
   GATE.S.1       12

What is not checked
-------------------

The routed macro's signal wires, among them the wires into the fill pins
at the seam, and its filler cells are not in this layout. The pair has to
be built again from the routed macro's views and run through ``lvs``,
``drc`` and ``make pair-seam``. LVS traces the pair's metal to the
macros' pins and takes each macro's inside as signed off at its own level.

Assembly on the top's abstract of this build
--------------------------------------------

``make pair`` on ``top-16``'s GDS had been stopped unfinished, so where it
stalled was not known. ``flow/mti_pair/pair.tcl`` alone, on an abstract
written by ``write_abstract_lef`` from ``top-18``'s clock-tree database,
ran in 0.5 s with the same result as above: 142 of 142 fill pins meet on
the seam, 13 VDD and 13 VSS straps joined, 1,558 signal pins. The pair's
netlist and OpenROAD step are therefore not where ``make pair`` stalled;
the GDS merge (``flow/mti_pair/stream.py``) is the step left to time.

``make pair`` on ``top-18``'s GDS and abstract (436351f) ran through in
15 s: the netlist, the same abutment report (142 of 142 fill pins, 13 VDD
and 13 VSS straps, 1,558 signal pins) and the merged GDS (139.7 MB, 2
instances, 270 cells). ``make pair-picture`` drew ``doc/images/mti_pair.png``
from it in 15 s. Why the run on ``top-16`` stalled was not found; it did
not recur. The pair's DRC and LVS were not run on it, since the session's
time did not cover them.

pair-signoff-1: DRC and LVS of top-18's pair
--------------------------------------------

``signoff run -j 6 signoff/mti_pair.toml --only lock,drc,lvs`` ran on the
pair that ``make pair`` built from ``top-18``'s GDS and abstract (from
6152901, 3 h 24 min, beside ``top-signoff-7``'s last minutes and the
``top-19`` build). The run's process grew to 26 GB while it cut the die
into windows.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 6049 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: mti
   PASS  drc          3 of 3 items passed, 12234 s
           note: the deck ran on 471 of the die's 2352 windows; --seed draws others
           note: 303441 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mti_pair (not signed off): 3 passed; not run: design, bench, ...

LVS: 1,560 ports labelled on their pins, 0 shorts, 0 of 1,702 nets open,
and no wire, via or pin of the database missing from the GDS. DRC: 258
rules on 471 of the 2,352 windows with 0 judged violations, and the GDS
equal to the database. The verdict is PARTIAL because the run names only
these checks: the pair is a layout of two macros for DRC and LVS, with no
RTL, bench, modes or parasitics of its own, so the other checks of a block
have nothing of the pair's to read; each macro inside it is judged at its
own level (``top-signoff-7``, SIGNOFF OPEN). ``make pair-seam``'s check
on this pair is below.

``make pair-seam`` on top-18's pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seam check (``flow/mti_pair/seam_drc.py``, run by hand with the
target's arguments and 8 threads, 17 minutes, since ``make pair-seam``
would first have rebuilt the top from the changed flow) failed on
``top-18``'s pair (``pair-seam-2``):

::

   seam: 7703 markers in the abutted band
   seam: 7703 markers in the band pulled apart
   seam: M4.S.5, 20 markers, first at (153.874,418.968;153.875,418.968)
   seam: M5.S.5, 6 markers, first at (139.704,418.981;139.704,418.987)
   seam: FAIL, 26 markers that only abutment gives, in 2 rules

M4.S.5 and M5.S.5 are the deck's minimum parallel run length of two wires
on adjacent tracks (44 nm, edges under 25 nm apart). The 26 markers lie
within 1.1 um of the seam (y 418.97 to 420.53 um, x 124.6 to 154.0 um) and
each is an edge pair with no width or no height, such as
(153.874, 418.968; 153.875, 418.968). The shapes there (read with
KLayout's Python module in ``abutted.gds``) are wire ends of one macro on
adjacent M4 tracks, y 418.944 to 418.968 and 418.992 to 419.016 um, that
overlap by 1 nm in x, 1 um from the seam and untouched by the other
macro; ``apart.lyrdb`` holds the same 26 markers at the same places
(7,703 in each band). The fault was the check's: it put each marker's
box of the band pulled apart into a region, and a region drops a box with
no area, so these markers had nothing to be matched with. The boxes now
grow by one database unit first (``abutment_only`` in
``flow/mti_pair/seam_drc.py``). On the same two reports the comparison
then finds no new marker, and with two markers planted in the abutted
band's list (an edge pair with no height and a 10 nm box across the seam)
it finds both:

::

   dbu 0.00025; 7703 and 7703 markers; new on top-18's reports: 0
   with a planted edge marker and a planted box marker: 2 new: [('M4.S.5', (100,419.5;100.001,419.5)), ('M2.S.1', (60,419.9;60.01,420.1))]

The whole check then ran again on the same pair with the fixed script
(``pair-seam-3``, the target's command by hand, 8 threads, 21 minutes):

::

   seam: 7703 markers in the abutted band
   seam: 7703 markers in the band pulled apart
   seam: PASS, abutment adds no marker

The markers themselves are the macro's own, in rules that the sign-off
command counts among those that stock blocks break too.

Why the pair's drc and lvs take hours
-------------------------------------

``pair-signoff-1`` spent 3 h 24 min and 26 GB in drc and lvs. The pair's
configuration meets every condition that the sign-off command's help on
decks gives for taking a macro of one's own as signed off: the ``mti``
entry names its GDS, LEF, Liberty and ``report``, that report (``top-18``'s
run) passed drc and lvs, and it names the same GDS file with the same
checksum (sha256 f4892a68...d0308e) as the pair's input. The pair's GDS
holds two instances of the ``mti`` cell, not a flattened copy.

The ASAP7 part of the same help decides otherwise: there, only a macro
without a ``gds`` is a black box, and the ASAP7 decks never look for an
earlier passing run. The recorded reports agree. The pair's lvs says
"traced to their pins, and not checked inside: mti", not the note of a
macro taken as passed, and its drc cut 471 of 2,352 windows through both
macros' full layout and counted 303,441 stock markers, twice the macro's
own 149,975 on 236 of 1,176 windows.

A probe (``pair-bb-probe-1``, a scratch copy of the pair's configuration
without the macro's ``gds`` and with the ``mti`` cell emptied in the pair's
GDS, ``--only lvs,drc,levels -j 4``) took 11 min 55 s and 0.4 GB:

::

   lvs     PASS  2 s     black boxes with no layout, taken as their LEF pins: mti
   drc     PASS  713 s   no markers
   levels  N/A           no macro is a hardened block with a gds and no netlist

That setting is not taken. It would drop ``levels``, which holds the pair
to the macro's passing run on this GDS, and the macro run's power figure,
and the GDS signed off would no longer be the one handed off. The pair's
drc and lvs therefore read both macros in full, and the time stays. The
item is open with a reason that starts with ``tool:`` in the README: the
command's ASAP7 decks do not take a macro's passing run as its check.

pair-signoff-2: the pair of top-23, the whole run
-------------------------------------------------

``signoff run -j 12 signoff/mti_pair.toml --record`` ran on the pair built
from ``top-23`` (``pair-seam-5``) after the macro's own run
(``top-signoff-9``), in 73 minutes, and ended with SIGNOFF FAIL: 13 checks
passed, among them lock, LVS (7 of 7, 2,744 s), DRC (3 of 3, 4,212 s),
bench (12 of 12, fills across the seam), gatesim, coverage, equiv,
crossings and macros. On this machine the drc and lvs took 1 h 10 min
against ``pair-signoff-1``'s 3 h 24 min; both still read the two macros in
full.

::

   FAIL  mutants      1 of 2 items passed, 2821 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   OPEN  levels       0 of 1 items passed, 0 s
           fail mti: build/signoff/mti/report.json says OPEN [open: listed at the block's level]

``mutants`` fails because no row listed it: the pair's bench, written for
the seam and the stack, leaves six survivors inside one tile's datapath or
clock-gate enable of one instance and one in the ray buffer's read enable.
It now has a pending row, and the bench needs the macro bench's datapath
cases through every tile of both instances. ``levels`` is open because the
macro's run is. The timing, parasitics, power and IR checks stop as before
(``tool:`` rows: the abutted pair has no wire to extract), and so do size
and placement. A first start of this run was stopped at 10 minutes after
the out-of-memory killer ended its mutants step's Yosys (25 GB), which ran
beside the flat timing's three sessions; the run was started again alone.

pair-mutants-probe-1: the survivors against a better bench
-----------------------------------------------------------

``pair-signoff-2``'s mutants step left 7 of its 30 whole-draw mutants and
one of its 20 control mutants alive. Its mutated netlist
(``mutants/mutated.v``) was built again with Verilator, as the step's own
``bench0/build.log.cmd`` builds it, but around the pair bench of 95e636d,
and each survivor ran with ``+signoff_mutant=N`` in the runs named below;
the same build without a mutant passes every run. The sign-off command's
own mutants step has not run on this bench yet.

- 19 (``mti_ray_buffer.sv:31``, ``ray_ready`` during a dispatch read) is
  caught by the new ``datapath`` run, which rewrites one half's ray
  records back to back while the other half's tests read the SRAM: 20
  result mismatches on instance 1.
- 95 (``mti_ahb_slave.sv:141``, the immediate ERROR of a counter access in
  core reset, control draw) is caught by ``core_reset``, which now holds
  that ERROR to its two cycles at once, as the macro's bench does: the
  mutant answers one wait state later.
- 28 (``mti_tile_datapath.sv:54``, bit 28 of the clamped time stuck at 1)
  is caught by ``corner`` once the corner set has a ray at the tiny normal
  time 2^-100 and a triangle whose vertex A moves 2^101 in x (f318bec): the
  mutant multiplies the time by 2^32 and misses where the model hits.
- 3 (``mti_tile_datapath.sv:114``, the operand-buffer view of ``EDGE_W``)
  changes no output: with two units only ``R_TMAX`` has a second copy
  (``two_copies`` in the tile package), and ``EDGE_W`` reads ``R_X`` and
  ``R_Y``, whose two views are the same register.
- 7 (``mti_dot_unit.sv:242``, bit 0 of the shift inverted in one
  comparator of ``lost``) changes no output: the mutated net feeds
  ``s1_shift > 39`` (``mutated.v``), and for an odd bound a value and its
  bit-0 twin (38 and 39, 40 and 41) fall on the same side.
- 12 (``mti_fp_round.sv:44``, bit 4 of ``exponent`` inverted in
  ``exponent < 0``) changes no output: the 10-bit signed compare against 0
  reads the sign bit, which bit 4 does not move.
- 9 (``mti_tile.sv:75``, the tile's datapath clock-gate enable stuck at 1)
  keeps the datapath clock running; no run tells it apart, and it is read
  here as the power-saving enable that the command's proof would replace.
- 6 (``mti_fp_adder.sv:41``, a group propagate of the FMA's low adder with
  carry-in stuck at 1, in one tile of instance 1) is reached: on a scratch
  corner set of 256 deep cancellations on unit B, each run on every tile
  of both instances, one result of the 2,304 on instance 1 was wrong.
  Eighteen such cancellations in the committed corner set did not catch
  it, so none was kept.

Caught now: 25 of the 30 whole-draw mutants (83.3%, against 85%) and 20 of
the 20 control mutants; 3, 7 and 12 are equivalent as read above, but the
command's proof did not decide them on the pair within its time (``0
others proved equivalent``), so they count as survivors.

round-carry-probe-1: the rounder's overflow after a carry
---------------------------------------------------------

A one-line fault in the rounder, its overflow taken at biased exponent 253
or more when the rounded significand carries out (``mti_fp_round.sv:45``,
``exponent >= 10'sd253`` for ``exponent > 10'sd253``), passed every bench
on the corner set of 650fbbc. It turns a result that rounds up to 2^127
from just below into infinity, and no vector rounded up to exactly 2^127.
The fault was put into a scratch copy of the RTL, outside the repository,
and ``test=corner`` ran there with ``tb/run`` (the macro's bench) and
``tb/run_pair`` (the pair's bench):

- On 650fbbc's corner set (405 tests) the macro's bench passed with the
  fault in.
- On 3e75264's corner set (407 tests) it fails at both levels: 18 result
  mismatches at the macro and 20 at the pair, each on one of the two new
  tests, which read infinity where the model gives 2^127 (``U``, ``det``
  and ``T'`` of triangle slot 67 on the DOT2 unit, ``T'`` of slot 64 on
  the FMA unit).
- Without the fault, ``test=corner`` passes at the macro and the pair, and
  the tile's bench passes all 11,582 of its checks.

``pair-mutants-probe-4`` then ran the sign-off command's mutants step on
3e75264 (``signoff run -j 8 signoff/mti_pair.toml --only mutants``,
765 s): 26 of 30 and 20 of 20, the same survivors 3, 7, 9 and 12 as read
above. Its draw does not hold the fault at line 45, so the count does not
move.
