=======================
Scapolite-RBE Documents
=======================

The rbe macro is the fused reparameterized block engine of the vision NPU,
hardened as an arrayable ASAP7 macro. Its documents are listed below.

- `Scapolite-RBE Design Specification <plan.html>`_ gives the design, its
  schedule and memories, the constraints, test, floorplan, clock tree and
  power grid, with the derivation of the main sizes and margins.
- `Scapolite-RBE Interface Specification <interface.html>`_ gives everything
  that is seen at the ports and registers, fully enough to verify from.
- `Scapolite-RBE Design Review <design_review.html>`_ keeps the findings of
  the review of the plan and what covers each of them.
- `Scapolite-RBE Integration Notes <integration.html>`_ give the outline,
  pins, abutment, clocks, power, resets, scan, keep-outs and hand-off views
  for a column of eight instances.
