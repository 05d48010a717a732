Metal-only revision trial
=========================

The trial sets the block's revision to 1.2 on the release 1.1 layout by metal
alone (``make revision-trial``, ``flow/eco/revision_trial.tcl``). It is not
released. From 1.1 to 1.2 the minor revision changes in bits 0 and 1, so the
net of bit 0 moves from its tie cell's ``HI`` output to ``LO`` and the net of
bit 1 from ``LO`` to ``HI``. Nothing else is edited, and the two nets are
routed again.

The result is judged by the sign-off's frozen check against the 1.1 DEF,
keeping the base layers (the same cells in the same places, fill too), the
ports, pins, pin order, outline and clock tree, and by its equivalence check
against the RTL at 1.2, which ``make`` synthesizes from a copy of the RTL
whose ``REVISION_MINOR`` is 2 (``signoff/revision_trial.toml``). The tie-cell
check also runs on the trial's netlist against the 1.2 RTL.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Result
   * - Bits moved
     - 2 (bit 0 to ``LO``, bit 1 to ``HI``)
   * - Router violations
     - 0
   * - Frozen: base layers, ports, pins, pin order, outline, clock tree
     - PASS, 0 changes each
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2
   * - Equivalence with the RTL at 1.2
     - PASS, 6 of 6 items
   * - Tie-cell check, revision 1.2
     - PASS, 16 bits

Only the wires and vias of those two nets change, so a revision change needs
new masks for the layers that they use and no others. The trial ran no other sign-off check, and no timing: the
moved nets drive the same loads from the other output of the same cell.
