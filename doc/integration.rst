Integration notes
=================

You place Fredericia-MTI as a hard macro, four instances to a cluster
stacked north to south, with the traversal unit on the west side of each.
``make views`` builds the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``mti.lef``
     - Abstract with pins, obstructions and the M9 supply pins
   * - ``mti.gds``
     - Layout, streamed with the platform's layer map
   * - ``mti.v``
     - Final netlist with the tiles as instances of ``mti_tile``
   * - ``mti_ss.lib``, ``mti_tt.lib``, ``mti_ff.lib``
     - Timing views at SS, TT and FF
   * - ``mti.spef``
     - Parasitics of the top level at each corner
   * - ``mti_func.sdc``
     - Constraints of mission mode, as used for sign-off

Stacking
--------

Instances abut north to south with no routing between them. The fill bus
leaves each instance on its north edge at the same x offsets, layers and
widths as it enters on the south edge, so the ``fill_out`` pins of one
instance land on the ``fill_in`` pins of the one above. The M9 supply pins
run the full height of the macro and join in the same way. Tie
``strap_inst`` of the southmost instance to 0 and count up northward. The
southmost instance's ``fill_in`` pins are driven by the cluster's fill
source, and the northmost instance's ``fill_out`` pins are left open.

Each instance forwards every fill beat one cycle later, whatever the state
of its own core reset, so instance ``p`` sees a beat ``p`` cycles after it
entered the stack. The interface specification gives the delay that the
traversal unit must respect before testing a freshly filled slot.

Port timing
-----------

Every port budget counts from the mean arrival of ``clk`` at the registers
behind the ports, not from the ``clk`` pin. The tree inside the macro delays
``clk`` by the insertion delay given in the timing views, at most 595 ps at
every corner. The registers in the traversal unit that face the macro must
be clocked at that same arrival, so build the cluster's clock tree with the
macro's insertion delay as the latency of its ``clk`` pin at each corner. A
partner clocked at the ``clk`` pin's edge instead would miss the macro's
setup budget by the insertion delay. The Liberty views state setup, hold
and clock-to-output against the ``clk`` pin with the macro's own tree
included, so a tool that reads them times the ports correctly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget outside the macro
     - Clock
   * - ``req_*``, ``ray_*``, ``res_*``
     - 400 ps
     - ``clk``
   * - ``fill_*``
     - 310 ps
     - ``clk``
   * - ``ahb_*``
     - 1.0 ns
     - ``hclk``

``rst_n`` is asynchronous. ``hresetn`` must be deasserted synchronously to
``hclk``. ``strap_inst`` must be static while ``rst_n`` is high.
``test_mode`` and ``scan_en`` must be 0 in mission mode.
