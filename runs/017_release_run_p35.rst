Release run P35: the base no longer repeats release 1.2
=======================================================

P35 is ``make signoff`` (base, counter interval ECO, 1,100 MHz grade) from a fresh clone of commit
38b41e3, at 12 threads on cores 0 to 11, the run that was to release the grade. It stopped at the base.

What failed
-----------

The base's stages up to the filled layout repeated P17, by ``make digests``::

   16_detail_route             86923    82182     647650.2   790463 496c8f9b8521 d768a082743b
   17_fill                    653284    82182     647650.2   790463 496c8f9b8521 6409769af3ce

The routed ECO did not. Its first round buffered four nets on extracted parasitics, a step that release
1.2 does not have::

   routed ECO: net1287 gives 16 pins over 288 ps a buffer at (135.459, 71.55)
   routed ECO: 4 buffers for slew on routed wires
   routed ECO: 10 delay cells for hold at 9 endpoints

The base then signed off on everything but the comparison with release 1.2's views, and the release
base check refused it, so the ECO and the grade never started from a true release 1.2::

   SIGNOFF FAIL karakul_fec (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   FAIL placed_cells is 81221, the release recorded 81217
   FAIL wire_length_um is 646774.654, the release recorded 646727.906
   FAIL setup_slack_ns is 0.011592, the release recorded 0.011589
   FAIL hold_slack_ns is 0.004286, the release recorded 0.004345

``rebuilt`` found 31 entries of each Liberty model, both SDC views and the offset table changed, since
the four buffers move the parasitics of the paths around them.

Cause and fix
-------------

The routed slew step of commit c139143 runs only where a block sets ``routed_slew_target_ps``. The grade
was meant to set it, but the setting went into the base's ``flow/karakul_fec/route.tcl``, which the
grade's folder reached through a link, so the base took it too. The earlier proof that the base was
unchanged covered the tree scripts at stage 12 only, and the routed ECO of the base was not rebuilt after
that commit.

Commit 073e220 gives the grade a ``route.tcl`` of its own, which reads the base's and sets the target, and
takes the setting out of the base. Its base settings are again those of release 1.2, and the grade's are
unchanged. The grade phase of P35 was stopped early in its layout flow, since the full run had already failed and
the machine was needed for the next layout, so no figure of the grade comes from P35.

Open
----

The release of the grade needs ``make signoff`` from a clean checkout of 073e220, about five hours at
12 threads. It has not run.
