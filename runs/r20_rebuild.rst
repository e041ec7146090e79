r20: release 1.2 rebuilt from an empty build folder
===================================================

Run r20 is ``make gds NUM_CORES=12`` from a clean checkout of ``2b395f4`` (release 1.2) into an empty
build folder, so every stage from synthesis to the ECO and the GDS ran again. The database of release
1.2 came from r12's stages up to detailed routing (built at ``d633323``) and r18's ECO, so this run
shows whether the committed files alone give the same block.

They do. The stage logs give the same database checksum at every stage up to detailed routing, and the
results that sign-off reads are identical to r18's:

.. list-table::
   :header-rows: 1

   * - Result
     - Compared with r18
   * - ``1_2_yosys.v`` (synthesis)
     - identical
   * - ``2_1_floorplan``, ``3_3_place_gp``, ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``
     - same checksum in the stage log
   * - ``5_route.odb`` (ECO) and ``6_final.odb``
     - identical
   * - ``6_final.def`` and ``6_final.v``
     - identical
   * - ``6_final.spef``
     - identical apart from its date line

From the ECO's log::

    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    ECO after: setup 0.203 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)

The flow took 87 minutes at 12 threads: synthesis under a minute, placement 7 minutes, global
routing 9 minutes, detailed routing 33 minutes and the ECO 31 minutes. The sign-off command was not run on this build,
since its database is the one that run r19 signed off, byte for byte. The GDS differs from r18's only
in the time stamps that the merge writes, and it was not compared further.
