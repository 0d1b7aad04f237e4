r35: release 3.1's ECO brought up on both released layouts
==========================================================

State: the working tree between commits d78ffab and d2da517, on the released databases of release 3.0 (release 2.1's
layout, ``final.def`` 10c713a6931f..., and the derivative's, 3fbb63da8ef7...), which ``eco/release_3.0.sha256`` and
``eco/release_3.0_compact.sha256`` hold. Every run below is ``make eco-layout``, ``make eco-slack``, ``make
eco-signoff`` or ``signoff run`` with ``--only`` and an output folder of its own, with and without
``VARIANT=compact``.

Choosing the spares
-------------------

The patched synthesis names 22 registers with the other reset value, bits 28 to 38 of ``u_apb.registers`` and of
``u_config.config_ck`` (``eco/reset_flips.py``). In the released netlists 22 of their 44 inversions can be had by
taking the net on the other side of an inverter that synthesis already put beside the flip-flop (13 on Q, 9 on D, on
both layouts), which leaves 26 spare inversions. Both registers sit in the north-west corner, so the inversions compete
for the same few groups: on release 2.1's layout the groups within 260 um of the clk_ck copy are g01, g26, g07, g27
and g04, with 20 inverting cells among them.

The first attempt took the registers in name order, and the APB register file used up the near groups. The clk_ck
copy's bit 34 then found no spare within reach of its D driver, an ``a22oi_1`` that reaches about 60 fF:

.. code-block:: text

     nearest: spare_g01_nor2_1_0 118 31 124 28
     nearest: spare_g27_nor2_1_0 143 35 144 31
   Error: refresh_default.tcl, 306 no spare within reach of _21807_/Y and 1 loads

The NOR2 had been held to legs of 60 um. It is now held to half the load at which it reaches the 1.0 ns limit
(40 fF), as ECO-5 asks for short legs only. With the clk_ck copy first, the APB register file's bit 33 then failed in
the same way, its ``o21ai_1`` 280 um from the nearest free inversion. The weak drivers are those on the D sides, while
a flip-flop's Q reaches about 110 fF, so every D side now takes its spare before any Q side, the clk_ck copy first in
each. Release 2.1's layout then needed 26 inversions and one output buffer (27 cells). On the derivative the APB
register file's Q sides found no inversion within the flip-flops' reach (the nearest free ones 374 to 500 um away), and
a buffer of a nearer group now repeats a long input leg; the derivative took 26 inversions, three repeaters and three
output buffers (32 cells).

+---------------------------+-------------------------+-------------------------+
| ECO                       | Release 2.1's layout    | Compact derivative      |
+===========================+=========================+=========================+
| Inverters taken across    | 22 (13 on Q, 9 on D)    | 22 (13 on Q, 9 on D)    |
+---------------------------+-------------------------+-------------------------+
| Spare inversions          | 26: 7 inv, 14 NAND2,    | 26: 8 inv, 15 NAND2,    |
|                           | 5 NOR2                  | 3 NOR2                  |
+---------------------------+-------------------------+-------------------------+
| Spare buffers             | 1                       | 6 (3 repeaters)         |
+---------------------------+-------------------------+-------------------------+
| Nets whose pins changed   | 86                      | 96                      |
+---------------------------+-------------------------+-------------------------+
| Longest estimated leg     | 480 um (APB Q side)     | 496 um (APB Q side)     |
+---------------------------+-------------------------+-------------------------+

Each stage's incremental routing took under a second and ended with no router marker.

Slack and electrical limits first
---------------------------------

``make eco-slack`` and ``make eco-slack VARIANT=compact`` ran sign-off's slack and electrical checks on each ECO'd
layout before any whole run:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 64 s
   PASS  slack        51 of 51 items passed, 64 s
   figures: period_ns=5 setup_slack_ns=0.40866 hold_slack_ns=0.037312
   ...
   PASS  electrical   28 of 28 items passed, 63 s
   PASS  slack        51 of 51 items passed, 64 s
   figures: period_ns=5 setup_slack_ns=0.18626 hold_slack_ns=0.038987

Setup is the released layouts' own, on the scheduler loop, which the ECO does not touch.

The registers' names
--------------------

The ECO first renamed the 22 registers to the patched synthesis's names, as ECO-3 planned. Sign-off's frozen check
passed, but it counts a cell by its name, so the goals failed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 44 s
   FAIL  goals        2 of 11 items passed, 0 s
           fail cells_added: 22 (at most 0)
           fail cells_removed: 22 (at most 0)

The same ECO without the rename, on release 2.1's layout, passed equiv, rtl and frozen with every frozen figure at 0
(123 nets rerouted), and equiv proved the resets of all 8,161 registers equal to the patched synthesis's:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 33 s
   PASS  rtl          6 of 6 items passed, 40 s
   PASS  frozen       9 of 9 items passed, 48 s

ECO-3's failing case, a pairing that takes a complement bit's polarity the wrong way, did not arise, and the rename
would break the goals of zero cells added and removed. The registers therefore keep their released names, whose
suffix gives the released reset value, and the RTL's net name goes on the net that carries the register's true value.

Whole runs
----------

``make eco-signoff`` on each layout, with the bench patch as it then stood, passed 30 checks and failed only the
record, for which runs/signoff.csv had no row yet:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 166 s
   PASS  mutants      2 of 2 items passed, 253 s
   PASS  lvs          10 of 10 items passed, 401 s
   PASS  drc          3 of 3 items passed, 406 s
   PASS  goals        11 of 11 items passed, 0 s
           error run: runs/signoff.csv has no row for barataria_dmc_refresh: run once with --record, and commit it
   SIGNOFF FAIL barataria_dmc_refresh (not signed off): 30 passed; failed: record

The derivative's run gave the same verdict with 12 of 12 goals, 132 nets rerouted, setup +0.186 ns and hold
+0.039 ns. Release 2.1's ECO'd layout rerouted 123 nets, and these counts became the goals on ``nets_rerouted``.

``make eco-own-checks`` passed every own check on release 2.1's ECO'd layout, but the sign-off table, written to the
file of release 2.1's own table, replaced it; the ECO's table now goes to a file of its own
(``doc/signoff_table_refresh.rst``). ``make eco-correlation`` put 2 of 16 items outside 20 ps (func slow -66 ps, func
fast -28 ps), as on the released layout.

The patched bench on the ECO's routed netlist at 5.714 ns from a four-state start failed on unknown readies, which
have no reset; from two-state random starts, as sign-off's gate simulation starts, it passed
(``make eco-gatesim-175``), and on the released netlist it fails on the reset value of T_REFI
(``make eco-gatesim-175-case``).
