Release 1.2 metal-only change
=============================

Release 1.2 adds the per-core ADDRESS_ERROR bits of STATUS (Interface, Address mapping and Registers) to release
1.1's layout in metal alone, from the spare cells that release 1.1 carries. Every cell of release 1.1 keeps its master,
place and orientation, fill included, and so do the ports, pins, outline and power grid. Only the wiring layers change.

The frozen design's sources stay as they are, so make still rebuilds release 1.1 from them. The change itself is held
in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/rtl.patch``, ``eco/tb.patch``
     - The RTL and testbench change, which ``make eco-source`` applies to a copy of ``rtl/``, ``tb/`` and
       ``design.json``
   * - ``eco/address_error.tcl``
     - The ECO stage on release 1.1's routed database
   * - ``eco/net_search.py``
     - Finds the release 1.1 nets that the stage taps, by their logic function
   * - ``eco/address_error.sdc``
     - The bound of the clk_q to pclk crossing, read after each mode's constraints
   * - ``eco/release_1.1.sha256``
     - The sha256 of release run r15's ``final.odb`` and ``final.def``
   * - ``signoff/barataria_dmc_eco.toml``
     - The sign-off configuration of release 1.2, with the same locked limits, a frozen table and goals of its own

Start
-----

The stage starts from release 1.1's routed database as ``make gds`` builds it at 8 threads. Before anything else,
make compares the full sha256 of its ``final.odb`` and ``final.def`` with those of release run r15 and stops on a
difference, because a patch is worth nothing on a base that was never released.

Logic
-----

The patched RTL is synthesised as release 1.1 was, and its cones of the new registers are mapped by hand onto the
spare cell types. Each port's sticky bit takes ``push & mismatch | address_error``, where ``push`` (valid and ready)
already exists in release 1.1 and ``mismatch`` compares address bits 27 and 26 with the port number. The read data
registers ``apb_prdata[19:16]`` take only the difference: the D net of each is cut, and one a21o adds
``status_read & synchronised bit`` to the old next state. ``status_read`` is ``apb_psel`` and release 1.1's own decode
of offset 0x008, joined once in an a21o whose third input stays tied low. Equivalence of the final netlist with the
patched RTL's synthesis and with the patched RTL proves the mapping at sign-off.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Groups
   * - Port buffers of ``coreN_req_addr[27:26]``
     - buf_4, buf_2
     - g34, g36, g38, g40 (the groups nearest the core's pins)
   * - ``mismatch`` of core 0, 1, 2, 3
     - mux2; mux2 with the group's second nand2 as a constant 1; the same; nand2
     - g34, g36, g38, g40
   * - Next state and sticky bit of core 0, 1, 2, 3
     - a21o, scan flip-flop on clk_q and ``rst_q_n``
     - g34, g36, g38, g32
   * - Reset driver of the sticky bits of cores 0 and 1
     - buf_4
     - g35
   * - Repeaters from the sticky bits to the first stages
     - two buffers a core for cores 1 to 3: buf_2, buf_2; buf_4, buf_2; buf_4, buf_4
     - g11, g35; g37, g37; g31, g29
   * - Synchroniser stages of core 0, 1, 2, 3
     - two scan flip-flops on pclk and ``rst_p_n``
     - g26 and g01, g35 and g27, g11 and g07, g28 and g04
   * - Clock and reset driver of the stages beyond the pclk leaves
     - buf_4 (clock), buf_2 (reset)
     - g27
   * - ``status_read`` and read data bits 16 to 19
     - a21o each
     - g26; g01, g27, g07, g04

44 of the 546 spare cells are used, among them 12 of the 42 flip-flops. ``views/barataria_dmc.spares`` marks each
spare cell as used, spare or tie.

Clocks, resets and test
-----------------------

A new flip-flop joins the nearest leaf net of its clock that has room under the fanout limit of 8, and the nearest net
of its domain's reset tree. The sticky bits of cores 0 and 1 lie far west of the ``rst_q_n`` tree and share a spare
buffer as their reset driver. Six of the eight synchroniser stages lie beyond the pclk leaves, so they share a spare
buf_4 on a pclk leaf as their own leaf driver, and a spare buf_2 on an ``rst_p_n`` net. The clock arrival of each new
flip-flop against the other sinks of its net is written by ``make eco-clock-arrival``.

The used flip-flops keep their scan inputs tied low and are on no scan chain. Scan capture cannot observe or set the
12 new flip-flops, so stuck-at faults in the sticky bits, the synchronisers and the new read-data term are not
covered by the chains. The test program can cover them functionally by a request with wrong address bits and a STATUS
read, as ``+test=address_error`` does.

Routing
-------

The stage starts the router's incremental mode, joins the spare pins, removes the wires of every net whose pins
changed, and routes those nets again from incremental global routes. 105 nets changed: 44 new nets, 22 release 1.1
nets that gained a load (four ``push`` nets, the address decode, the buffered ``apb_psel``, the four old read-data
next-state nets, seven clock leaves and five reset nets), the eight address port nets and 31 spare tie nets that lost
loads.

The detailed router also moved 16 nets beyond the patch, among them the pclk net ``clknet_0__00729_`` and one clk_h
leaf, to clear spacing with the new wires near them: its first pass left 28 violations, which the second cleared.
Sign-off counts 121 nets rerouted, and a goal of its configuration holds that figure.

Constraints
-----------

``eco/address_error.sdc`` bounds clk_q to pclk to one clk_ck period without a hold check, like the status crossings
of release 1.1, which bound only clk_ck against pclk. It is read in every mode and acts only in func, since shift and
capture run every flip-flop on scan_clk.

Results
-------

Every part of the patch was made from spares within reach of its nets, and no part needed a change of the base
layers. The release run r18 rebuilt release 1.1's layout, checked its sha256, applied the stage and signed it off
with the release bars: setup and hold in every mode and corner are within 1 ps of release 1.1's, the worst paths are
release 1.1's, and no ECO path is among the worst. The new nets met the 1.1 ns transition limit with the repeaters
above. The global router found no antenna violation on the new nets in that stage; in a development stage it found
one and mended it by a layer change, since no spare diode exists (run r16).

A per-layer comparison of release 1.1's and release 1.2's streams (``make eco-masks``) finds every cell placement
equal, so every layer inside the cells is unchanged, and wiring changes on Metal1 to Metal5 and Via1 to Via4 only.
The fix therefore needs those nine masks. TopVia1, TopMetal1 and TopMetal2 are unchanged.
