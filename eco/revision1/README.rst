Metal revision 1 (release 1.6)
==============================

Release 1.6 made metal revision 1 (the lost-window count restarts with each applied commit,
``REVISION`` reads 0x01) in the metal and via layers of release 1.5's routed blocks, with their
spare cells. Release 1.7 takes that function into the RTL and lays both block levels out anew, so
nothing in this folder is built, checked or run by ``make`` or CI from then on.

The files run at commit efdf4ea, where they stand at these places:

.. list-table::
   :header-rows: 1

   * - file here
     - place at efdf4ea
     - role
   * - ``revision1.patch``
     - ``eco/revision1.patch``
     - RTL and bench edits of the change, applied to a copy of ``rtl/`` and ``tb/``
   * - ``eco.mk``
     - ``flow/eco.mk``
     - patched copy of the sources and the ECO stage of a patched level
   * - ``ssbic_eco1.mk``, ``ssbic_i2_eco1.mk``
     - ``flow/top/``
     - settings of the two patched levels (base level, patched RTL)
   * - ``eco_revision1.py``
     - ``flow/scripts/``
     - finds the nets by function and plans the edits on the nearest spare cells
   * - ``eco_route.tcl``, ``eco_final.tcl``
     - ``flow/top/``
     - makes the edits, routes the changed nets alone, reads the spliced result
   * - ``eco_splice.py``
     - ``flow/scripts/``
     - puts the changed nets' wiring into the edited DEF
   * - ``eco_picture.py``
     - ``flow/scripts/``
     - picture of the patch region
   * - ``ssbic_eco1.json``, ``ssbic_i2_eco1.json``
     - ``designs/``
     - design files of the patched levels
   * - ``ssbic_eco1.toml``, ``ssbic_i2_eco1.toml``
     - ``signoff/``
     - sign-off configurations, with the ``[frozen]`` base layers

At that commit, ``make signoff`` builds and signs off ``ssbic_eco1`` and ``ssbic_i2_eco1`` after
their base levels. The run that signed release 1.6 off is runs/top-23-metal-revision-1.rst. The
locked limits of the two patched levels stay in ``signoff/``.
