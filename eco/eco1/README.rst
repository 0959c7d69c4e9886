ECO 1 on release 1.1's database
===============================

These files built ECO 1 (the ``LAST_CYCLES`` register) as a functional ECO on
release 1.1's routed database: the patches of the RTL, specification, model,
testbench and verification notes, the make rules (``eco1.mk``), the insertion,
repair, route and timing-repair stages (``eco1_*.tcl``), the name check and
the design description of the patched copy (``*.py``), the sign-off
configuration ``sce_eco1.toml`` (``sce-eco1``) and the plan (``eco1.rst``).

The patches are now part of the sources, and the block is laid out from them
in one flow, so neither ``make`` nor CI uses these files. They run at commit
41dc9bf, where they sit at their working paths (``eco/*.patch``,
``make/eco1.mk``, ``flow/eco1_*.tcl``, ``scripts/``, ``signoff/``,
``doc/eco1.rst``): ``git checkout 41dc9bf && make final eco1`` builds the ECO
database in ``build/sce_eco1``. Their runs are recorded in
``runs/functional_eco1.rst``.

The pending row of that configuration at 41dc9bf reads:

    sce-eco1:goals  nets_rerouted: the goal of 400 is missed and cannot be
    met by routing. The figure counts every net whose wiring differs from the
    start database, the ECO's new nets among them (about 1,900 of the 2,057
    nets to route); the plan counted only the about 150 start nets that gain
    a load or a driver.
