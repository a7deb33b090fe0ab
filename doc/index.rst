Jura-JRE documents
==================

- `Specification <specification.rst>`_, the design of the engine, its
  floorplan, clocking, sizes and test plan
- `Interface <interface.rst>`_, the ports, page format, replay rules and
  registers
- `Integration notes <integration.rst>`_, what the chip provides around the
  block and the hand-off views
- `Protocol models <protocol_model.rst>`_, the Murphi models of the ordering
  rules
- `Design review <design_review.rst>`_, the faults found in the plan and the
  runs that cover them
