DRC with the kit's extra rules on the release 1.2 layout
=========================================================

Sign-off's DRC leaves the kit's extra rules out for a design of this size, and the first full run with them
(release 1.0's first sign-off, ``runs/signoff_first.rst``) took 7,565 s; none had finished on a final layout
before. This run took them once on release 1.2's layout:

.. code-block:: text

    signoff run signoff/woolly_srs_extra_drc.toml --only drc -D route=FOLDER --out FOLDER/extra_drc

``signoff/woolly_srs_extra_drc.toml`` is the sign-off's configuration with ``[decks] extra_rules = true``.
The layout was the routed database of the record run of ``gated_11`` (the tree of ``85521f5``), copied aside
before the run. Its DEF and netlist are byte for byte those of the release run of ``8ed5f56``; the two GDS
files differ in 2,520 bytes, all in the date fields of their library and structure records, and are equal
with those fields cleared (SHA-256 ``6f2578858b2f9590...`` for both).

Result, as sign-off printed it:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3355 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules; 0 markers

The deck ran in nine parts side by side (front end, back end, wells and six parts of the extra rules); the
longest extra part took 2,960 s and 5.8 GB. No marker was found, so none needed a fix. Not covered: the
deck's density checks, which the sign-off command does not run, and the inside of the kit's SRAM macros.

Release 1.3
-----------

The same configuration ran once on release 1.3's layout: the routed database of the release run of
``91278e0``, copied aside after the run (GDS SHA-256 ``c80593ee812ed8ef...``).

.. code-block:: text

    signoff run signoff/woolly_srs_extra_drc.toml --only drc -D route=FOLDER/route --out FOLDER/extra_drc

Result, as sign-off printed it (3,437 s wall):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3434 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules

Sign-off's line for the deck named the folder of its marker databases in place of a count. The nine marker
databases of that folder (front end, back end, wells and six parts of the extra rules, 862 rule categories)
hold no item, counted by their ``<item>`` elements. Density was not checked, and the SRAM macros are black
boxes, as on 1.2.

Release 1.6
-----------

The same configuration ran once on release 1.6's layout: the routed DEF and GDS of the record run of
``4007a87``, copied aside after its ECO stage (GDS SHA-256 ``97ebdc8f1402cbfb...``), 2026-12-25, 19:17 to
20:12 UTC, beside that run's sign-off and the release run's synthesis and layout.

.. code-block:: text

    signoff run signoff/woolly_srs_extra_drc.toml --only drc -D route=FOLDER/route --out FOLDER/extra_drc

Result, as sign-off printed it:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3305 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules

The nine marker databases (front end, back end, wells and six parts of the extra rules, 862 rule categories)
hold no item, counted by their ``<item>`` elements. Density was not checked, and the SRAM macros are black
boxes, as before. Release 1.5's layout was not run with these rules.
