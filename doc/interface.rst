Fredericia-MTI interface
========================

Fredericia-MTI answers ray-triangle tests for the traversal unit on its west
side. You load ray records into the ray buffer and triangles into the vertex
buffer, then issue tests that name a ray slot, a triangle slot, the ray's
current tmax and a tag. Every accepted test returns exactly one result with
its tag. All transfers on the west edge use ``clk`` and a valid/ready
handshake in which a transfer happens at a rising edge where both are high.
The fill bus runs south to north through a stack of instances, and the
AHB-Lite slave runs on ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 1.125 GHz in mission mode
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - Fabric reset, active low, deasserted synchronously to ``hclk``
   * - ``req_valid``, ``req_data[63:0]``
     - in
     - ``clk``
     - Test request
   * - ``req_ready``
     - out
     - ``clk``
     - Request queue can take a request
   * - ``ray_valid``, ``ray_data[255:0]``
     - in
     - ``clk``
     - Ray record, written to the slot that it names
   * - ``ray_ready``
     - out
     - ``clk``
     - Ray buffer can take a record
   * - ``res_valid``, ``res_data[191:0]``
     - out
     - ``clk``
     - Result
   * - ``res_ready``
     - in
     - ``clk``
     - Traversal unit can take a result
   * - ``fill_in_valid``, ``fill_in_inst[1:0]``, ``fill_in_slot[7:0]``,
       ``fill_in_beat[2:0]``, ``fill_in_data[127:0]``
     - in
     - ``clk``
     - Fill beat from the instance below (south edge)
   * - ``fill_out_valid``, ``fill_out_inst[1:0]``, ``fill_out_slot[7:0]``,
       ``fill_out_beat[2:0]``, ``fill_out_data[127:0]``
     - out
     - ``clk``
     - Fill beat to the instance above (north edge)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``strap_inst[1:0]``
     - in
     - static
     - Position of this instance in its stack of four
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Scan control, both 0 in mission mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - ``clk``, ``hclk``
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``hclk``

Field layouts
-------------

Floating-point fields are IEEE 754 binary32. Bits not listed are reserved:
you must drive them to 0, and the macro returns them as 0.

.. list-table:: Test request, ``req_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``tmax``
     - Current end of the ray interval
   * - 37:32
     - ``ray_slot``
     - Ray buffer slot, 0 to 63
   * - 45:38
     - ``tri_slot``
     - Vertex buffer slot, 0 to 255
   * - 61:46
     - ``tag``
     - Returned with the result

.. list-table:: Ray record, ``ray_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 95:0
     - ``org_x``, ``org_y``, ``org_z``
     - Ray origin, x in bits 31:0
   * - 191:96
     - ``shear_x``, ``shear_y``, ``shear_z``
     - Shear constants Sx, Sy, Sz, Sx in bits 127:96
   * - 223:192
     - ``time``
     - Ray time, clamped to [0, 1] by the macro
   * - 229:224
     - ``kx``, ``ky``, ``kz``
     - Axis order, two bits each, ``kx`` in bits 225:224 (0 = x, 1 = y,
       2 = z, and 3 also selects z)
   * - 235:230
     - ``slot``
     - Ray buffer slot that the record is written to

The traversal unit computes the shear constants in the usual watertight way:
``kz`` is the axis of the largest direction component, ``kx`` and ``ky``
follow it (swapped when that component is negative), ``Sx = d[kx]/d[kz]``,
``Sy = d[ky]/d[kz]`` and ``Sz = 1/d[kz]``.

.. list-table:: Result, ``res_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``u``
     - Edge function U
   * - 63:32
     - ``v``
     - Edge function V
   * - 95:64
     - ``t``
     - Scaled distance T, not divided by det
   * - 127:96
     - ``det``
     - Determinant U + V + W
   * - 143:128
     - ``tag``
     - Tag of the request
   * - 149:144
     - ``ray_slot``
     - Ray slot of the request
   * - 157:150
     - ``tri_slot``
     - Triangle slot of the request
   * - 158
     - ``hit``
     - 1 when the test hits

A triangle entry holds 18 words of 32 bits. Word ``9*k + 3*j + c`` is
coordinate ``c`` (0 = x, 1 = y, 2 = z) of vertex ``j`` (0 to 2) at keyframe
``k`` (0 at time 0, 1 at time 1), and occupies bits ``32*w+31:32*w`` of the
576-bit entry.

.. list-table:: Fill beat
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``fill_in_inst``
     - Instance that writes the beat; only the one whose ``strap_inst``
       matches writes it
   * - ``fill_in_slot``
     - Vertex buffer slot
   * - ``fill_in_beat``
     - Beats 0 to 3 carry entry bits ``128*b+127:128*b`` in
       ``fill_in_data[127:0]``. Beat 4 carries bits 575:512 in
       ``fill_in_data[63:0]``, and ``fill_in_data[127:64]`` is ignored.
       Beats 5 to 7 write nothing.
   * - ``fill_in_data``
     - Entry bits

Every beat is written on its own, so beats can come in any order, and a
triangle takes five beats. The fill bus has no ready: the beat on ``fill_in``
is registered once at each rising edge and driven on ``fill_out`` in the
next cycle, unchanged, whatever the state of the core domain. While
``fill_out_valid`` is low, the other ``fill_out`` fields are free.

Test function
-------------

A test interpolates the triangle at the ray's time, moves it into the ray's
sheared frame, and evaluates the three edge functions. The arithmetic and
its order are fixed, so the result is bit-exact with the reference model,
and the operations are specified in the plan (Numerics). The result fields
are those values as computed. ``hit`` is 1 when U, V and W are all at least
0 or all at most 0, det is not 0, and T', which is T with the sign of det
removed, satisfies ``0 < T' <= tmax * |det|``. A NaN in any of these values
gives a miss.

Test flow and order
-------------------

A request is accepted when ``req_valid`` and ``req_ready`` are high at a
rising edge of ``clk``. ``req_ready`` is low while eight accepted requests
wait for dispatch, the request register included, and while the core domain
is in reset. Requests are dispatched in the order in which they are
accepted, and each goes to one of eight tiles. A tile with no test in
flight is chosen first, so an isolated request returns within 90 cycles,
counted from the edge that accepts it to the edge that transfers its
result.

Results leave in the order in which the tiles complete them. Results that
complete in the same cycle leave in ascending tile order. Because you cannot
see which tile took a test, you must not rely on results coming back in
request order. Each accepted request returns exactly one result.

A result is presented with ``res_valid`` and held, unchanged, until
``res_ready`` is high at a rising edge. The macro presents at most one
result every second cycle. While ``res_ready`` is low the result
queues fill and dispatch to the tiles concerned stops, and no result is
lost.

Slots and fills
---------------

The traversal unit owns every slot. The rules below say which data a test
uses when a write and a test meet on one slot.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ray record is accepted in cycle c, and a request that names that
       ray slot is accepted in cycle c + 1 or later
     - The test uses the new record.
   * - A ray record and a request that names its slot are accepted in the
       same cycle
     - The test uses either the old or the new record, whole. Do not rely
       on either.
   * - A ray record for a slot is accepted while a test that names the
       slot is waiting in the request queue or has been accepted earlier
     - The test uses the old or the new record, whole.
   * - The last beat of a triangle is on this instance's ``fill_in`` in
       cycle c, and a request for that slot is accepted in cycle c + 1 or
       later
     - The test uses the new triangle.
   * - A beat for a slot arrives while a test that names the slot is
       waiting in the request queue or has been accepted in the same cycle
       or earlier
     - The test may use old words, new words or a mix. This is not allowed:
       a slot must not be rewritten until every accepted request that names
       it has returned its result.
   * - A fill write and a dispatch read meet in one cycle
     - The fill write goes first and the dispatch read waits one cycle.
       The test's outcome is as in the rows above.
   * - A ray write and a dispatch read meet in one cycle
     - The dispatch read goes first, and ``ray_ready`` is low in that cycle.
       ``ray_ready`` is low only in reset and in a cycle with a dispatch
       read.

In a stack, instance ``p`` (0 is the southmost) sees a beat on its
``fill_in`` ``p`` cycles after it entered instance 0. A request to
instance ``p`` for a triangle whose last beat entered the stack in cycle c
must therefore be accepted in cycle ``c + p + 1`` or later. For a stack of
four this is ``c + 4`` for every instance.

Resets
------

``rst_n`` resets the core domain. It is asynchronous at the pin and reaches
the logic through a two-flip-flop synchronizer. In ``test_mode`` the
synchronizer is bypassed. Hold ``rst_n`` low for at least three ``clk``
cycles, because at power-up the outputs are undefined until the
synchronized reset has reached the logic. ``hresetn`` resets the AHB-Lite slave and its
control register. Neither reset affects the other domain's state.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - What happens
   * - ``rst_n`` low
     - Within three rising edges of ``clk``, ``req_ready``, ``ray_ready``
       and ``res_valid`` go low and stay low. The request queue, every test
       in flight and every queued result are discarded, and no result for
       them is ever returned. The counters clear. Fill beats are still
       forwarded to ``fill_out``, but none is written to this instance's
       vertex buffer. The vertex and ray buffers keep their contents, except
       that a beat or a record taken at one of the first three rising edges
       after ``rst_n`` falls may or may not be written. AHB-Lite accesses
       to the counters end with an ERROR response, and other registers work
       as usual.
   * - ``rst_n`` high again
     - Let E be the first rising edge of ``clk`` at which ``rst_n`` is
       sampled high. ``req_ready`` and ``ray_ready`` go high after edge
       E + 2, so the first request or ray record is accepted at edge E + 3.
       A fill beat is written when it is on ``fill_in`` in a cycle in which
       the core domain is out of reset, and the first such cycle is the one
       that ends at edge E + 3.
   * - ``hresetn`` low
     - The slave returns to its idle state with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY, and ``CTRL`` takes its reset value. A transfer in
       progress is abandoned. The core domain keeps running.
   * - ``hresetn`` high again
     - A transfer in the first cycle after ``hresetn`` rises is accepted.
       An access to a counter waits, with ``ahb_hreadyout`` low, until the
       handshake left over from before the reset has settled.

Either clock can stop between its edges while the other runs. The other
domain keeps working, and a counter access waits until ``clk`` runs again.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]`` and supports single 32-bit transfers
(``ahb_hsize`` = 2). Any other size ends with an ERROR response and has no
effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored. An address that is not
listed reads as 0 and ignores writes, with an OKAY response. Register bits
that are not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D544901
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``dispatch_enable``, reset value 1. While it is 0, requests
       are still accepted into the queue, but none is sent to a tile.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``core_in_reset``, bits 2:1 ``strap_inst``
   * - 0x100
     - ``CNT_REQUESTS``
     - RO
     - Requests accepted
   * - 0x104
     - ``CNT_RESULTS``
     - RO
     - Results delivered
   * - 0x108
     - ``CNT_HITS``
     - RO
     - Results delivered with ``hit`` set
   * - 0x10C
     - ``CNT_FILL_WRITES``
     - RO
     - Fill beats 0 to 4 written to this instance's vertex buffer
   * - 0x110
     - ``CNT_RAY_WRITES``
     - RO
     - Ray records accepted
   * - 0x114
     - ``CNT_RESULT_STALLS``
     - RO
     - Cycles with ``res_valid`` high and ``res_ready`` low
   * - 0x118
     - ``CNT_FILL_CONFLICTS``
     - RO
     - Cycles in which a fill write held back a dispatch read
   * - 0x11C
     - ``CNT_CYCLES``
     - RO
     - ``clk`` cycles since the core reset or the last clear
   * - 0x180
     - ``CNT_CLEAR``
     - WO
     - A write of any value clears every counter

``ID``, ``CTRL`` and ``STATUS`` live in the ``hclk`` domain and answer with no
wait state. The counters are 32 bits wide, wrap at 2^32 and live in the
core domain. An access to a counter or to ``CNT_CLEAR`` crosses into the core
domain over a request and acknowledge handshake. The core side captures the
addressed counter as a snapshot and holds it until the acknowledge has been
seen. A counter includes an
event from the ``clk`` edge after it, and a read returns the value that the
counter holds at one ``clk`` edge during the access. The access inserts four
to seven wait states at the rated clocks, and up to 13 when the access
begins within eight ``hclk`` cycles after ``hresetn`` rises or
``STATUS.core_in_reset`` falls. ``dispatch_enable`` reaches the core domain
through a synchronizer, within three ``clk`` cycles.

While the core domain is in reset, as seen through a synchronizer in the
``hclk`` domain (``STATUS.core_in_reset``), an access to a counter or to
``CNT_CLEAR`` ends at once with a two-cycle ERROR response and has no
effect. ``STATUS.core_in_reset`` is 1 within four ``clk`` cycles and three
``hclk`` cycles after ``rst_n`` falls, and 0 within three ``hclk`` cycles
after edge E + 9, with E as defined under Resets. An access that is
already waiting when the core domain enters reset ends the same way within
a few ``hclk`` cycles. Writes to read-only
registers are ignored with an OKAY response. A read of ``CNT_CLEAR`` returns
0 and clears nothing, with the wait states, and the ERROR in core reset, of
a counter access.

Test mode
---------

With ``test_mode`` high the reset synchronizer is bypassed, so ``rst_n``
acts directly, and every clock gate is open while ``scan_en`` is high.
With ``scan_en`` high the scan chains shift on ``clk`` (chains 0 to 7) and
``hclk`` (chain 8) at up to 100 MHz. Chain ``k`` for ``k`` from 0 to 7
passes through the four chains of tile ``k`` and then through core-domain
registers of the spine near that tile. Mission mode needs ``test_mode`` and
``scan_en`` at 0 and ignores ``scan_in``.
