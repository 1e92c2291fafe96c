Fredericia-MTI plan
===================

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
core, built as an arrayable ASAP7 hard macro for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). Eight identical tiles do the arithmetic. A spine
down the middle of the macro holds the ten SRAMs, the dispatcher, the result
collector, the fill path and the AHB-Lite slave. The ports and the rules
that you can see at them are in the interface specification.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Dispatcher
     - Request register and queue for eight accepted requests in all,
       operand and result credits for each tile, tile selection, the SRAM
       read, the operand register and the shared operand bus
   * - Vertex buffer
     - Nine ``fakeram_256x64``, each holding a 64-bit slice of the 576-bit
       triangle entry, 256 slots
   * - Ray buffer
     - One ``fakeram7_64x256``, 64 ray records
   * - Fill path
     - The fill register, which forwards every beat north, and the local
       write of beats whose instance number matches ``strap_inst``
   * - Tiles
     - Eight ``mti_tile``, each with unit A (FMA and DOT2) and unit B (FMA)
   * - Result collector
     - Four entries for each tile, arbitration in completion order and the
       output register
   * - AHB-Lite slave
     - ``ID``, ``CTRL`` and ``STATUS`` in the ``hclk`` domain, and the
       request and acknowledge handshake into the core domain
   * - Counters
     - Eight event counters in the core domain

A test takes this path. The dispatcher takes the request at the head of the
queue and picks a tile that holds both an operand credit and a result
credit, preferring a tile with nothing in flight. It reads the triangle and
the ray in one cycle and writes the tag and both slots into the result
entry that it has reserved. The 838 operand bits are registered and sent to
the tile in two beats of 420 bits. The tile runs its fixed schedule and
pushes hit, U, V, T and det into the reserved entry, and the collector sends
the entries to the result port in the order in which they completed. The
collector pops the next entry into a skid register and moves it from there
to the output register, so ``res_ready``, which arrives late in the cycle,
reaches neither clock gate's enable nor the pop. A pop waits for the skid
register to empty, which limits the port to one result every second cycle,
against one every three at full rate.

The SRAMs are single-port. A fill write has priority over a dispatch read,
and a dispatch read has priority over a ray write. The operand bus can start
one test every two cycles, and eight tiles at one test every 24 cycles need
one every three, which leaves a third of the bus for fill stalls.

A result credit is held from tile selection until the entry moves into the
collector's skid register, a few cycles less than the 71 cycles of an
uncontended test. Three
tests overlap in a tile at full rate, so three entries would leave no
margin and a five-cycle fill stall would cost the tile a whole start
interval. Each tile therefore has four entries (six at three units), and
the skid and output registers hold two more results.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Request register and queue
     - 2
   * - Tile selection and SRAM read
     - 2
   * - Operand register and two bus beats
     - 3
   * - Tile pin register, clock-gate wake-up and operand buffer
     - 2
   * - Tile schedule, first operation to hit flag
     - 60 or less
   * - Tile result register, collector and output register
     - 3
   * - Total without contention
     - 72 or less, against 90

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.889 ns, 10 ns in ``shift`` and ``capture``
     - Everything but the AHB-Lite slave
   * - ``hclk``
     - 2.0 ns, 10 ns in ``shift`` and ``capture``
     - AHB-Lite slave, asynchronous to ``clk``

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, ``shift`` holds both
at 1, and ``capture`` holds ``test_mode`` at 1 and ``scan_en`` at 0 and times
stuck-at capture with the 10 ns tester clock.

``rst_n`` is synchronized by two flip-flops and then used as a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset. In
``test_mode`` the synchronizer is bypassed. ``hresetn`` is deasserted
synchronously to ``hclk`` by the fabric, so it is timed as a synchronous
input and used directly, and the first transfer after it rises is accepted.

Only three things cross between the domains: ``dispatch_enable`` through a
two-flop synchronizer, the core-in-reset flag through a two-flop
synchronizer, and the counter handshake, whose request and acknowledge
pass through synchronizers and whose index and snapshot are held stable
while the handshake qualifies them.

The datapath of each tile runs on a gated clock, enabled by the registered
``op_valid``, a test in flight or reset. The tile's pin registers, reset and
credit logic run on the free-running clock, and the gate's test enable is
``scan_en``.

Numerics
--------

Every test runs the same 45 floating-point operations in a fixed order, so
the result is bit-exact with the reference model. All arithmetic is IEEE 754
binary32 with these rules:

* Round to nearest, ties to even.
* A subnormal input is read as a zero of the same sign.
* Each operation computes its exact result from its inputs and rounds it
  once to 24 significant bits with an unbounded exponent. A rounded result
  whose magnitude is below 2^-126 is flushed to a zero of its sign. A rounded
  result of 2^128 or more becomes an infinity of its sign.
* A NaN input, ``inf * 0`` and ``inf - inf`` give the quiet NaN 0x7FC00000.
  Every NaN result is that value.
* An exact zero sum is +0, except that the sum of two negative zeros is -0.
  For the difference of two products, ``a*b - c*d`` is the sum of ``a*b``
  and ``-(c*d)``.

The units offer two operations, and every step below is one of them:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Operation
     - Result
     - Used as
   * - FMA
     - ``round(a*b + c)``
     - add (``b`` = 1.0), subtract (``b`` = 1.0, sign of ``c`` inverted),
       multiply (``c`` = -0.0)
   * - DOT2
     - ``round(a*b - c*d)``
     - edge functions, and FMA on unit A (``d`` = -1.0)

Inverting a sign is free and exact, and it is applied to NaN too, which
then still reads as NaN. Note that multiply uses ``c`` = -0.0, so that a
zero product keeps its sign.

A test runs these steps. ``v0[j][c]`` and ``v1[j][c]`` are coordinate ``c``
of vertex ``j`` at keyframes 0 and 1, and ``k[x]``, ``k[y]`` and ``k[z]``
are the axis codes of the ray record.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Step
     - Operation
     - Count
     - Unit
   * - 1
     - ``t`` = ``time`` clamped to [0, 1]: +0 when ``time`` is NaN or its
       sign bit is set (after flushing), 1.0 when it is above 1.0,
       otherwise ``time``
     - compare
     -
   * - 2
     - ``d[j][c] = v1[j][c] - v0[j][c]``
     - 9
     - FMA
   * - 3
     - ``p[j][c] = fma(t, d[j][c], v0[j][c])``
     - 9
     - FMA
   * - 4
     - ``A[c] = p[0][c] - org[c]``, ``B[c] = p[1][c] - org[c]``,
       ``C[c] = p[2][c] - org[c]``
     - 9
     - FMA
   * - 5
     - ``Ax = fma(-Sx, A[kz], A[kx])``, ``Ay = fma(-Sy, A[kz], A[ky])``, and
       the same for B and C
     - 6
     - FMA
   * - 6
     - ``Az = Sz * A[kz]``, ``Bz = Sz * B[kz]``, ``Cz = Sz * C[kz]``
     - 3
     - FMA
   * - 7
     - ``U = dot2(Cx, By, Cy, Bx)``, ``V = dot2(Ax, Cy, Ay, Cx)``,
       ``W = dot2(Bx, Ay, By, Ax)``
     - 3
     - DOT2, unit A
   * - 8
     - ``det = (U + V) + W``
     - 2
     - FMA
   * - 9
     - ``T = fma(W, Cz, fma(V, Bz, U * Az))``
     - 3
     - FMA
   * - 10
     - ``bound = tmax * |det|``, where ``|det|`` clears the sign bit
     - 1
     - FMA
   * - 11
     - ``T' = T`` with its sign bit inverted when that of ``det`` is set.
       ``hit`` when ``(U >= 0 and V >= 0 and W >= 0)`` or
       ``(U <= 0 and V <= 0 and W <= 0)``, and ``det != 0``, and
       ``T' > 0``, and ``T' <= bound``
     - compare
     -

The comparisons of step 11 are IEEE comparisons, so -0 equals +0 and any
comparison with NaN is false. A subnormal ``tmax`` reads as zero. An axis
code of 3 selects z. Each edge function is rounded once from the exact
difference of its products, so an edge shared by two triangles gives values
of opposite sign or zero for both, and a ray through the edge hits at least
one of them.

Tile interface
--------------

Each tile is the hardened block ``mti_tile``. Every tile port is registered
next to its pin inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Free-running core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the spine, active low
   * - ``op_valid``
     - in
     - 1
     - A beat for this tile is on the operand bus
   * - ``op_beat``
     - in
     - 1
     - 0 for the first beat of a test, 1 for the second
   * - ``op_data``
     - in
     - 420
     - Operand bus
   * - ``op_credit``
     - out
     - 1
     - One-cycle pulse for each operand buffer that the tile frees
   * - ``result_valid``
     - out
     - 1
     - One-cycle pulse with a finished test
   * - ``result_data``
     - out
     - 129
     - U (bits 31:0), V, T, det (bits 127:96) and hit (bit 128)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains

A test's 838 operand bits travel in two beats on consecutive cycles, beat 0
carrying bits 419:0 and beat 1 bits 837:420 (with two zero bits on top).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operand bits
     - Field
   * - 575:0
     - Triangle entry, as in the vertex buffer
   * - 671:576
     - Ray origin x, y, z
   * - 767:672
     - Sx, Sy, Sz
   * - 799:768
     - Ray time
   * - 805:800
     - kx, ky, kz
   * - 837:806
     - tmax

The spine sends beat 0 to a tile only when it holds one of that tile's two
operand credits and one of its result credits. The tile holds a test in a
free operand buffer and starts it at once when nothing is in flight,
otherwise at the next start slot of its modulo schedule. It returns the
operand credit with ``op_credit`` no later than 32 cycles after the test's
first operation, and raises ``result_valid`` once for each test, in the
order in which it started them. A tile with nothing in flight raises
``result_valid`` no more than 64 cycles after beat 0 was on its pins.

Sizing
------

``MAC_UNITS`` sets the tile's size: two units give a start interval of 24
cycles and three give 16. The first synthesis of the tile with two units at
the slow corner gave 34,383 cells and 4,322 flip-flops, against an estimate
of 28,000 cells, so three units (about 6,000 more cells for a third
multiply-add unit and a wider register file) would be further from the
estimate. ``MAC_UNITS`` is 2. The eight tiles then need one test every three
cycles, which the shared operand bus carries with a third to spare.

The tile's cell area was 4,492 um2, and 4,807 um2 once the flip-flops are
replaced by scan flip-flops. At 58% utilization that needs 8,288 um2 of
core. The tile is 91.584 x 95.040 um (8,704 um2), a multiple of 0.576 um in
width and 0.192 um in height, so that its pins land on the top's tracks in
both orientations.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Place
   * - Outline
     - 280 x 420 um, 1.5 times as tall as wide
   * - West tile column
     - Tiles 0 to 3 at x = 0, R0, pins on their east edge
   * - East tile column
     - Tiles 4 to 7 against the east edge, mirrored (MY), pins on their
       west edge
   * - Tile rows
     - 106.944 um apart, leaving channels of 11.904 um, and the stack of
       415.872 um centred in the outline
   * - Spine
     - The 96.8 um between the columns, less a channel on each side. It
       holds the SRAM columns, the dispatcher, fill path, collector and
       AHB-Lite slave
   * - Keep-out
     - 14 x 14 um centred at (112, 252) um, 40% of the width and 60% of the
       height, with no cells and M1 to M4 blocked

The outline follows from the tile. Four rows of 95.040 um tiles with
channels of at most 12 um need 415.872 um of height, so 420 um leaves a
small margin. A width of 280 um then gives the 1.5 aspect ratio and leaves
a spine wide enough for two back-to-back SRAM columns beside the keep-out.

Every port but the fill bus is on the west edge, and its pins sit in the
mouths of the horizontal channels, because the west tile column blocks M1
to M6 everywhere else. The fill bus enters on the south edge over the
spine and leaves on the north edge at the same x offsets, layers and
widths. ``clk`` enters on the west edge between the second and third tile
rows.

Tiles route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, so M7 crosses the tiles, and keeps M8 and M9 for the
power grid, whose M9 straps run the full height of the macro so that
stacked instances join.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - Insertion delay of ``clk``
     - 595 ps at every corner: 280 ps in the top to the tiles' clock
       pins, 270 ps in the tile and 45 ps of margin. The first split gave
       the top 300 ps and the tile 250 ps; the tile's latest register sits
       at 268.5 ps at SS (``tile-signoff-2``, mean 234.0 ps), and the
       top's tree brings the tiles' pins to 278.3 ps at the latest
       (``top-23``), so the split follows the runs, and the macro's flat
       insertion across the tiles is 554.9 ps at SS
       (``flat-timing-top-23``)
   * - Skew of ``clk``
     - 100 ps over every register and SRAM of the macro
   * - Static IR drop
     - 3% per rail: 1.0% in the tile and 2.0% in the top, because the drops
       of the two levels add
   * - SLVT cells
     - 28% of the cells at each level
   * - Tile ports
     - 500 ps outside the tile on every input and output
   * - Setup uncertainty
     - 27 ps on ``clk`` and 60 ps on ``hclk``, 8 ps hold on both

Every path between the spine and a tile is one cycle of 889 ps. The tile
registers every port next to its pin, so its own share of such a path is a
port buffer and a flip-flop's setup or clock-to-output, about 150 ps with
the 27 ps uncertainty. The other 500 ps or so belong to the spine, which
needs them to cross up to 100 um of channel and spine from its own
registers. Both levels count these budgets from the mean clock arrival at
their registers, and the insertion-delay split keeps the arrivals of the
two levels within the 100 ps skew.

Clock distribution
------------------

``clk`` is distributed by a planned tree. Its trunk, halves and row taps
stand in the middle of the west logic strip (x = 107 um), where most of the
clocked cells are, and each tile has a tap in the middle of its side's
logic strip (x = 107 um and 172.6 um). The tree builder grows only the
local trees below the row taps.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Stage
     - Place
     - Load
   * - ``clk`` pin
     - West edge, middle channel (y = 209.9 um)
     - 107 um of trunk along the channel to ``clock_trunk``
   * - ``clock_trunk``
     - West strip, y = 209.9 um
     - ``clock_lower`` and ``clock_upper``, 107 um each way
   * - ``clock_lower``, ``clock_upper``
     - West strip, between tile rows 0 and 1, and 2 and 3
     - The taps of their two rows, 53 um each way, and 65 um more to the
       east tile taps
   * - ``clock_row_0`` to ``clock_row_3``
     - West strip, at each tile row's middle
     - The row's clock gates and free-running registers, through a tree
       that the tree builder grows, and the row's SRAMs through a branch
       buffer amid them
   * - ``clock_tiles_0w`` to ``clock_tiles_3e``
     - Each strip, at each tile row's middle
     - The clock pin of the tile on that side of the row

Every sink belongs to the row whose band holds it. A band reaches to the
middle of the channels beside its row. A clock gate whose registers lie in
more than one band, or on both sides of the SRAM columns, is copied, and
each copy sits at the middle of the registers that it keeps. No gated branch
then spans more than one band and one side.

Every buffer and clock gate of the tree is SLVT, the kit's fastest
threshold voltage: the trunk and the halves are BUFx24, the taps and the
tree builder's buffers BUFx12, the gates ICGx4. In LVT the tree's latest
group reached 675.9 ps at global route without a single delay buffer
(``top-22``), over the 595 ps budget; the SLVT buffers are about 15% faster
at SS. The delay buffers of the balancing, which are there for their delay,
stay LVT. The tile's own tree is LVT.

The trunk and the two halves are routed at double spacing. Every clock net is routed on M4 to M7, so that it has two
horizontal layers and leaves M6 over the SRAM columns to the signals that
cross them.

After the tree is built, each group of sinks is delayed toward a common
target at SS by whole buffers. The target is the 90th percentile of the
spine registers' arrivals, so that the late gated branches set it, not the
mean. The estimate of the clock wires by placement comes out short (the
gated registers' mean rose from 508.9 ps after the tree to 604.5 ps at the
first global route of ``top-22``), so the groups are balanced again on the
global routes' parasitics, before the repair at global route. There a
group's delay buffers are taken out as well as added, toward the lowest
arrival that every group can reach, or the spine registers' median if that
is lower. Every cell that the repairs need is added by then. The ECO on the
routed database only swaps threshold voltages, which keeps every wire.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sink class
     - Target arrival at SS
   * - Spine registers, free-running and gated
     - The target, about 500 ps
   * - SRAM clock pins
     - 30 ps before the target, for the 50 ps hold of their inputs
   * - Tile clock pins
     - The target less the tile's own mean insertion delay (about 200 ps)
   * - Row taps
     - About 245 ps

Power grid
----------

The grid runs from the M1 and M2 rails through straps on M5, M6 and M7 to
1.6 um straps on M8 and M9 at a pitch of 21.6 um, and the M9 straps are the
macro's supply pins, VSS's centred at x = 4.54 + 21.6 n um and VDD's at
7.74 + 21.6 n um. The M8 straps run across them at the same pitch, VSS's
centred at y = 5.08 + 21.6 n um and VDD's at 8.28 + 21.6 n um. The macro has no
bumps of its own. The parent's grid feeds its M9 straps from above at feed
points 43.2 um apart in both directions for each rail, each over a crossing
of its own rail's M8 and M9 straps, so that the feed reaches M8 through the
via array under it. The VSS points are offset from the VDD points by
18.4 um in x and in y, so neighbouring points are 26.0 um apart. That gives
seven VDD columns (x = 7.74 um to 266.94 um) of ten points (y = 8.28 um to
397.08 um) and six VSS columns (x = 26.14 um to
242.14 um) of nine (y = 26.68 um to 372.28 um). These are the feed points
of the top's sign-off. With the VSS points between M8 straps, as first
planned, the current of each point ran along M9 to the next crossing, and
VSS dropped 3.11% on ``top-15``, at least 3.9 mV at every cell, where VDD,
whose points touched a crossing, dropped 1.68%. With the points over the
crossings the same build drops 1.97% on VSS and 1.77% on VDD
(``ir-bumps-2``).

The pitch follows from the static drop. The macro draws about 200 mW at the
typical corner (eight tiles at 17 mW, 32 mW in the SRAMs and the spine's
logic and clock), which is 2.4 A/mm2 at 0.7 V. The M8 and M9 straps of one
rail form a mesh of about 5.4 ohm a square (0.4 ohm a square at 1.6 um in
every 21.6 um). The drop from a 16 um feed to the middle between feed points is
about J P^2 R / (2 pi) x (ln(P / 16 um) + 0.6), with J the current density,
P the pitch and R the mesh's sheet resistance. That is 6 mV (0.9%) at a
43.2 um pitch and 17 mV (2.5%) at 64.8 um, so the smaller pitch leaves about
half of the top's 2.0% for the straps and rails below M8. Sign-off feeds each
point over 16 um, at three places 6 um apart along the strap.

Test
----

The design has full scan. Each tile has four chains, and the top has eight
``clk`` chains, chain ``k`` running through the four chains of tile ``k``
and then through spine registers near it, and one ``hclk`` chain. No chain
mixes clocks. Every clock gate takes ``scan_en`` on its test enable, and the
flow swaps in scan flip-flops after synthesis and stitches the chains by
location after global placement.

Verification
------------

The reference model in ``model/`` defines the function bit for bit and
writes the testbench's vectors. The sign-off testbench of ``mti`` reads
them, drives every port and checks every result with a scoreboard that
requires each tag exactly once. Its runs cover normal traffic, numeric
corner cases, back-pressure, fills and ray writes during traffic, each
reset alone in mid-traffic, the first access after each reset, the
AHB-Lite registers and counters, and the sustained workload that measures
throughput and gives the activity for power. The tile is tested where it
stands, inside the macro. A separate simulation of four chained instances
tests the fill bus through a stack.
