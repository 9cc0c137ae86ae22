Toyon-TLD
=========

Toyon-TLD is the transaction-layer decoder for one x4 scale-up link of the
protocol analyzer, built in ASAP7 at 1.0625 GHz. It unpacks both directions'
flits, restores request addresses from mirrored per-stream caches, tracks
tags to measure latency, and emits one record per header.

- `Interface <interface.rst>`_: ports, formats, registers, errors and resets
- `Plan <plan.rst>`_: units, pipeline, memories, clocking, resets, scan,
  floorplan and power grid
- `Design review <design_review.rst>`_: failing cases, fixes and their tests
- `Protocol models <models.rst>`_: Murphi models of the cache and tag rules,
  and what they found
- `ECO 1 <eco1.rst>`_: the counter freeze of revision 2, as a functional
  ECO on the layout of release 1.2.1
- `Integration notes <integration.rst>`_: clocks, resets, pin order, scan,
  power, timing model and hand-off views
- `Runs <../runs/index.rst>`_: physical flow runs and their records
