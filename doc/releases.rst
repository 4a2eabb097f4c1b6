Riverton-MCR releases
=====================

Release 1.0 (not marked)
------------------------

Release 1.0 is not marked. The candidate below was overtaken by the design
repairs after 1326b78 (Riverton-MCR run records, design repairs), which
change the RTL of both levels. The repaired design is laid out as r25 and
r31, and rel3 ran ``make signoff`` on it without the release bars and with
``--record`` (SIGNOFF PASS at both levels), since the repairs moved the top's figures and a release
refuses to write the record. Release 1.0 will be ``make signoff`` with its
default flags on a commit that holds rel3's record. This section keeps
what the runs of the earlier candidate showed.

Candidate commit
  abbb3f6. Its design and flow are those of 6407dc6 (layouts r19 of the
  partition and r24 of the top, Riverton-MCR run records); d1408d3 lets
  ``make signoff`` run the own checks beside the top's sign-off, and
  b12ff18 and abbb3f6 renew the top's record on r24 (rn-fig, rn-tim).

How it is made
  ``make signoff`` with its default flags (``--release -j 10``) in a clean
  clone of the commit, beside the locked limits, with an empty build
  folder, then ``make handoff`` and ``make handoff-timing`` in the same
  build folder.

Runs of the candidate (``runs/release-1.0.rst``)
  rel2, started at 22:23: both levels rebuilt with the same routed
  netlists, DEFs and SPEF as r19 and r24 by checksum; the partition gives
  ``SIGNOFF PASS mcr_partition: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (record 21 of 21); the own checks pass on the
  same netlists; the top's sign-off, started at 22:41:50, passed 22 checks by 01:23 and had routing, clocks, sdc, constrained, exceptions, levels, goals and record still to come when the session's stop ended it.

Hand-off
  ``make handoff`` in rel2's build folder wrote these 28 files and
  ``build/handoff/MANIFEST``; ``make handoff-timing`` then timed both
  levels from that folder alone and passed (top: setup +5.5 ps at SS, hold
  +21.7 ps at FF). The GDS files carry KLayout's time stamp, so their
  checksums change with each build; every other view of both levels (LEF,
  netlist, DEF, Liberty and SPEF of each corner, constraints of each mode)
  had the same SHA-256 in rel1's build.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``mcr_partition/mcr_partition.gds``
     - 45,482,016
     - ``dabfc4736825c8b650d6c50a8960e9aa0535e52c38cafc8230bccc434e6065cb``
   * - ``mcr_partition/mcr_partition.lef``
     - 77,191
     - ``44267b5c16577af6a6c53f311e6a3583702f56de4fc82a0213ba2e03d9636630``
   * - ``mcr_partition/mcr_partition.v``
     - 2,761,126
     - ``a1a13d559aceff334e1ab0d87edbc2e65f2b998eb137575cee48ed6175af9ab0``
   * - ``mcr_partition/mcr_partition_FF.lib``
     - 1,240,267
     - ``cceaec90098decaa033b4408f78719d601c7fe55ca49038ff439235425eb4cbe``
   * - ``mcr_partition/mcr_partition_FF.spef``
     - 29,860,285
     - ``74675e5e3a1a860fc27fffc9e2cf60c3ba3ee99804f0f615db817e2a8308e1e5``
   * - ``mcr_partition/mcr_partition_SS.lib``
     - 1,193,157
     - ``a0f5707264e84029e49e9529833222e76e42ffdffc9b469fbdaa8d6f1e52edcf``
   * - ``mcr_partition/mcr_partition_SS.spef``
     - 29,860,287
     - ``6d1d64241b88161b7c4934aa2d6da48c073f64a26e5a6d1e8ba10e797470319b``
   * - ``mcr_partition/mcr_partition_TT.lib``
     - 1,208,205
     - ``0238445b3e860da769805c0641beaf8353a53a4c7bed925c635bba5a94e17da7``
   * - ``mcr_partition/mcr_partition_TT.spef``
     - 29,860,287
     - ``459b447b82a4cfe1953575bd9b404edd55799a1cb731c982aaffba9606e86123``
   * - ``mcr_partition/mcr_partition_func.sdc``
     - 192,586
     - ``52790d1cdd8b52aa5d8e01239cceccc386dbbd4bf53214d5deb4c11a3645b94b``
   * - ``mcr_partition/mcr_partition_mbist.sdc``
     - 192,586
     - ``856d4ebd18730dbd0b1147fbe4043717ed0f1b0a0710c8dbb45e30c25e36af8d``
   * - ``mcr_partition/mcr_partition_scan_capture.sdc``
     - 192,591
     - ``1ad1bbeaed74cf6306c4ca63c6ee988cca667972de8d614cbd9145b1c7321523``
   * - ``mcr_partition/mcr_partition_scan_chains.txt``
     - 305,191
     - ``4a19741bb9f6360ef26eb7a7e47064d90584c7bf4ba7951f6c89277aff6d8388``
   * - ``mcr_partition/mcr_partition_scan_shift.sdc``
     - 192,633
     - ``be586f4ee472ac0103172bb2e0cff21e18068655930f18414ad7396302a08f64``
   * - ``mcr_top/mcr_top.gds``
     - 256,356,188
     - ``753ae51ca4f2ec7dd4aa52df1bf124040ea65a05226c84af76f366e7ef1f82fa``
   * - ``mcr_top/mcr_top.lef``
     - 394,488
     - ``777cc2b8e7250b3741d6096d9a03121c714fc1aedb8d3d237eff54dfa3c89b17``
   * - ``mcr_top/mcr_top.v``
     - 6,488,680
     - ``1d880478108b4b7bfbdd783e872cf052a8111e91c8012bf8f6b1bef64cd3943a``
   * - ``mcr_top/mcr_top_FF.lib``
     - 5,958,300
     - ``d6f70cf4b9b8d244b5ef700cba309d795b8d35b581f6b9db1fe7bad13bf907a8``
   * - ``mcr_top/mcr_top_FF.spef``
     - 148,247,545
     - ``c8e35aa8845d509827d98f277fd81c95e67e980becb032e50c35fff970ecdaf8``
   * - ``mcr_top/mcr_top_SS.lib``
     - 6,016,742
     - ``ae1844d5092fd8bb7e33fa80dc3557557fdd04a9986e1c82fc2270d89eb53be6``
   * - ``mcr_top/mcr_top_SS.spef``
     - 148,247,451
     - ``48b72efb418051bba114d9bb6ea26959919e057548785895650aba708aeb163c``
   * - ``mcr_top/mcr_top_TT.lib``
     - 6,070,599
     - ``7f75fbdab4fa151246949840ae30cccad131ad2a296a05dcc111b62fdb3232d7``
   * - ``mcr_top/mcr_top_TT.spef``
     - 148,247,449
     - ``1de9473a6d049080f3d96664f0cf72aa6703ebdf16b4906ad871cd8527c4de32``
   * - ``mcr_top/mcr_top_func.sdc``
     - 987,748
     - ``1e12a2ccc0e0bda2ea7e21a1fd894aa205871772f3e6d6a849c0818250a971c9``
   * - ``mcr_top/mcr_top_mbist.sdc``
     - 987,748
     - ``43d8e78c3ef5d5f0dfd90db1389fac5fe342ad36f3850c16e7a1c09d948a2ba6``
   * - ``mcr_top/mcr_top_scan_capture.sdc``
     - 987,040
     - ``6badf0c94ce370a5395be719a46193148c23925c5f7519042c3aa5efc5d44671``
   * - ``mcr_top/mcr_top_scan_chains.txt``
     - 521,655
     - ``0fb691d1cd1cfcad427535d11f13ed00032ec93c8ed08cdc05dce59ce364d28a``
   * - ``mcr_top/mcr_top_scan_shift.sdc``
     - 987,082
     - ``5667cc5807b6f0525c4750af882867027ea8fc74fc84770ba09619549845dfc6``

What stays open
  - the top's whole sign-off under the release bars from a clean clone of
    the candidate, to its end (about four hours; rel2 had not ended when
    this was written);
  - flat hold at FF is +1.8 ps, little margin (Riverton-MCR run records,
    port-hold);
  - the weaknesses in Riverton-MCR verification, Known gaps;
  - figures that rest on the SRAMs' typical-only timing views and abstract
    models (slack through a macro, macro power, the IR drop that uses it)
    are estimates.
