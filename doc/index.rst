PRACH beam-refinement engine
============================

``prach_engine`` refines the beams of PRACH users for a millimetre-wave base-station SoC. It
accumulates the correlators' delay-domain profiles, detects preambles above the noise floor, follows
each user as a hypothesis from wide to medium to narrow beams over successive occasions, and reports the
refined detections while it commands the next occasion's beams. It is built in ASAP7 at 1.0 GHz as one
hard block, placed twice in the SoC.

The block is described in four documents:

- *Interface of the PRACH beam-refinement engine*, the ports, formats, registers and ordering rules,
  from which the testbench and the reference model are written
- *Specification of the PRACH beam-refinement engine*, the units, memories, clocks and resets,
  floorplan, power grid, clock tree, timing budgets and test
- *Design review of the PRACH beam-refinement engine*, the faults found in the plan, their fixes and
  the tests that cover them
- *Integration notes for the PRACH beam-refinement engine*, what the SoC supplies and receives
