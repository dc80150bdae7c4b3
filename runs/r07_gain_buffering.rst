Gain-based buffering
====================

To give ``scan_en`` and the domain resets real buffer trees, repair_design
was run with ``-buffer_gain 4.0`` on the placed 75,000-cell netlist.

.. code-block:: text

   [WARNING RSZ-0149] -buffer_gain is deprecated

The option is deprecated in this OpenROAD. repair_design printed nothing more
and was stopped after 30 minutes of one thread, where the plain repair of a
netlist twice the size had taken eight. The option is not used. A maximum
slew for the repair (next records) serves the same purpose.

Changing one detailed-placement setting also reran global placement, because
both stages read one settings file. The settings are now one file a stage
(``flow/settings/global_place.tcl``, ``flow/settings/detail_place.tcl``).
