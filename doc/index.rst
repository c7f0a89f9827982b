Thaw-CHK
========

Thaw-CHK is the commit-stream checker of an RV64 server core. It executes
every retired instruction again, in order, with the core's operands and
results as predictions, lets an instruction commit only when it agrees, and
flushes and restarts the core from its own state when it does not. It is built
on ASAP7 at 850 MHz as one flat block.

These documents describe it:

* `Thaw-CHK specification <spec.rst>`_ covers the design, its pipeline,
  memories, floorplan, power grid, clock structure and budgets.
* `Thaw-CHK interface <interface.rst>`_ specifies what is seen at the ports
  and registers, fully enough to verify the block from.
* `Thaw-CHK integration notes <integration.rst>`_ say what the core, the L2
  and software must do, and how the block is clocked, reset, placed and
  handed over.
* `Checker cache protocol models <cache_protocol.rst>`_ describe the two
  Murphi models that check the checker cache's ordering and replay rules,
  and how you run them.
* `Thaw-CHK design review <design_review.rst>`_ lists the faults found in
  the plan, their fixes and the runs that cover them.
