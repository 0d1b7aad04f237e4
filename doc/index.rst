Barataria-DMC
=============

Barataria-DMC is the DDR2 SDRAM controller of a four-core flight computer. It drives one DDR2 x16 device of 2 Gb through
an adjacent DFI PHY, in the 175 MHz grade (5.714 ns) or the 200 MHz grade (DDR2-400, 5.0 ns), and gives each core a
worst-case latency that can be stated and tested, because every core owns two of the device's eight banks and meets the
other cores only in a scheduler with bounded phases. The block is one hardened level, ``barataria_dmc``, in IHP SG13G2,
with ten two-port SRAM macros and an estimated 31,000 standard cells. Its three modes are ``func``, ``shift`` and
``capture``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   clocking
   scheduling
   requests
   floorplan
   layout
   models
   verification
   signoff_table
   signoff_table_deep
   integration
   release_notes
   design_review
