Runs
====

Every run that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 25 ps setup uncertainty, by the flow's own estimate of the stage named;
figures that rest on the typical-only SRAM view are estimates. Area is standard-cell area
(taps included, SRAMs and banks left out).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001-trial-synthesis`
     - b1291b1
     - btb_bank
     - synthesis
     - 0 (estimate)
     - 0
     - -
     - -
     - -
     - 7,125
   * - :doc:`001-trial-synthesis`
     - c3cf0a8
     - btb_top
     - synthesis
     - 4 (estimate)
     - 0
     - -
     - -
     - -
     - 4,259
   * - :doc:`002-first-placement`
     - b8233b9
     - btb_bank
     - placement
     - -232.1
     - -129,305
     - -2.4
     - -
     - -
     - 8,653
   * - :doc:`002-first-placement`
     - b8233b9
     - btb_top
     - placement
     - -318.1
     - -19,004
     - 6.0
     - -
     - -
     - 2,324
   * - :doc:`003-placement-repair`
     - f14d798
     - btb_bank
     - placement
     - 66.0
     - 0
     - -1.0
     - -
     - -
     - 8,830
   * - :doc:`003-placement-repair`
     - f14d798
     - btb_top
     - placement
     - 66.8
     - 0
     - 4.3
     - -
     - -
     - 2,304

   * - :doc:`004-scan-stitching`
     - 4892291
     - btb_bank
     - placement
     - 60.5
     - 0
     - -0.9
     - -
     - -
     - -
   * - :doc:`005-clock-tree-and-routing`
     - 8ad97f6
     - btb_bank
     - detailed route
     - 32.5
     - 0
     - 9.4
     - 0
     - 0
     - 9,430
   * - :doc:`005-clock-tree-and-routing`
     - 8ad97f6
     - btb_top
     - detailed route
     - -42.9
     - -389
     - 9.3
     - 0
     - 0
     - 3,239

   * - :doc:`006-partial-signoff`
     - 8ad97f6
     - btb_bank
     - sign-off, layout and timing
     - 33.5
     - 0
     - 9.4
     - 0
     - 0
     - 9,430
   * - :doc:`006-partial-signoff`
     - 8ad97f6
     - btb_top
     - sign-off, layout and timing
     - -63.7
     - -882
     - 9.2
     - 0
     - 0
     - 3,239

   * - :doc:`007-placement-regions`
     - bd38ab9
     - btb_bank
     - detailed route
     - 34.1
     - 0
     - 9.6
     - 0
     - 0
     - 9,519
   * - :doc:`007-placement-regions`
     - bd38ab9
     - btb_top
     - detailed route
     - 43.6
     - 0
     - 8.4
     - 0
     - 0
     - 3,039
   * - :doc:`008-whole-signoff`
     - 4534271
     - btb_bank
     - sign-off, whole
     - 51.4
     - 0
     - 9.2
     - 0
     - 0
     - 9,415
   * - :doc:`008-whole-signoff`
     - 4534271
     - btb_top
     - sign-off, whole
     - 40.0
     - 0
     - 8.3
     - 0
     - 0
     - 2,865

   * - :doc:`009-closure`
     - ce0fa97
     - btb_top
     - detailed route, from the pin order
     - 59.7
     - 0
     - 8.4
     - 0
     - 0
     - 2,959
   * - :doc:`009-closure`
     - 56930fe
     - btb_bank
     - sign-off, whole, release
     - 51.4
     - 0
     - 9.2
     - 0
     - 0
     - 9,415
   * - :doc:`009-closure`
     - b70da5c
     - btb_top
     - sign-off, whole, release
     - 45.6
     - 0
     - 8.4
     - 0
     - 0
     - 2,959
   * - :doc:`010-io-eco`
     - 4534271
     - btb_top, ECO trial 3
     - sign-off, slack only
     - -2.3
     - -
     - 8.3
     - 0
     - -
     - -
   * - :doc:`010-io-eco`
     - 4534271
     - btb_top, ECO trial 5
     - sign-off, slack only
     - 12.4
     - 0
     - 8.3
     - 0
     - -
     - -
   * - :doc:`010-io-eco`
     - 3ea9288
     - btb_top, ECO revision
     - sign-off, whole
     - 18.5
     - 0
     - 8.5
     - 0
     - 0
     - 3,018
   * - :doc:`009-closure`
     - 9c3e23b
     - btb_bank
     - make signoff, release, clean clone
     - 51.4
     - 0
     - 9.2
     - 0
     - 0
     - 9,415
   * - :doc:`009-closure`
     - 9c3e23b
     - btb_top
     - make signoff, release, clean clone
     - 45.6
     - 0
     - 8.4
     - 0
     - 0
     - 2,959
   * - :doc:`009-closure`
     - 9c3e23b
     - btb_top, ECO revision
     - make signoff, release, clean clone
     - 18.5
     - 0
     - 8.5
     - 0
     - 0
     - 3,018
   * - :doc:`011-release-1.1`
     - f81bcd0
     - btb_bank
     - whole sign-off, record
     - 33.9
     - 0
     - 8.2
     - 0
     - 0
     - 9,313
   * - :doc:`011-release-1.1`
     - f81bcd0
     - btb_top
     - whole sign-off, record
     - 18.5
     - 0
     - 9.2
     - 0
     - 0
     - 3,022
   * - :doc:`011-release-1.1`
     - f81bcd0
     - btb_top, I/O ECO revision
     - whole sign-off, record
     - 31.9
     - 0
     - 9.3
     - 0
     - 0
     - 3,082
   * - :doc:`011-release-1.1`
     - f925ebe
     - btb_top with IND_OFF
     - sign-off slack
     - 16.8
     - 0
     - 9.2
     - 0
     - 0
     - 3,022
   * - :doc:`011-release-1.1`
     - d718c4b
     - all five configurations
     - make signoff, release, clean clone
     - 16.8 (top, IND_OFF)
     - 0
     - 8.2 (bank)
     - 0
     - 0
     - -

   * - :doc:`012-ind-off-masks`
     - d80c900
     - btb_top with IND_OFF
     - metal ECO, sign-off frozen and routing
     - 10.3
     - 0
     - 9.2
     - 0
     - 0
     - 3,022
   * - :doc:`012-ind-off-masks`
     - d80c900
     - btb_top, I/O ECO revision with IND_OFF
     - metal ECO, sign-off frozen and routing
     - 27.5
     - 0
     - 9.3
     - 0
     - 0
     - 3,082

   * - :doc:`013-release-1.2-grade`
     - 858b8ef
     - btb_bank_1g25
     - routed, trial at 800 ps
     - 27.6
     - 0
     - 9.7
     - 0
     - 0
     - 9,430
   * - :doc:`013-release-1.2-grade`
     - 858b8ef
     - btb_top_1g25
     - routed, trial at 800 ps
     - 31.9
     - 0
     - 8.7
     - 0
     - 0
     - 3,129
   * - :doc:`013-release-1.2-grade`
     - 56125d4
     - btb_bank_1g25
     - whole sign-off, release bars
     - 31.8
     - 0
     - 9.5
     - 0
     - 0
     - 9,342
   * - :doc:`013-release-1.2-grade`
     - 56125d4
     - btb_top_1g25
     - whole sign-off, release bars
     - 31.1
     - 0
     - 8.0
     - 0
     - 0
     - 3,019
   * - :doc:`013-release-1.2-grade`
     - b73d330
     - all seven configurations
     - make signoff, release, clean clone
     - 8.3 (top, IND_OFF)
     - 0
     - 8.0 (grade top)
     - 0
     - 0
     - -
   * - :doc:`014-release-1.3-compact`
     - b274234
     - btb_top_compact
     - route (trial)
     - +40.1
     - 0
     - +10.1
     - 0
     - 0 (96 slew misses)
     - 2,465
   * - :doc:`014-release-1.3-compact`
     - ab7da04
     - btb_top_compact
     - route
     - +40.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,855
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_bank
     - whole sign-off, record, clean clone
     - +33.9
     - 0
     - +8.2
     - 0
     - 0
     - 9,313
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top
     - whole sign-off, record, clean clone
     - +26.0
     - 0
     - +8.3
     - 0
     - 0
     - 3,076
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top_eco
     - whole sign-off, record, clean clone
     - +5.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,113
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top_ind_off
     - whole sign-off, record, clean clone
     - +26.0
     - 0
     - +8.3
     - 0
     - 0
     - 3,076
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top_eco_ind_off
     - whole sign-off, record, clean clone
     - +5.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,113
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_bank_1g25
     - whole sign-off, record, clean clone
     - +31.8
     - 0
     - +9.5
     - 0
     - 0
     - 9,342
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top_1g25
     - whole sign-off, record, clean clone
     - +21.0
     - 0
     - +7.6
     - 0
     - 0
     - 3,135
   * - :doc:`015-recycle-wrap`
     - 3098ac6
     - btb_top_compact
     - whole sign-off, record, clean clone
     - +47.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,892
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_compact
     - detailed route
     - +41.4
     - 0
     - +10.3
     - 0
     - 0
     - 3,032
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_compact
     - whole sign-off, checkout
     - +50.0
     - 0
     - +9.9
     - 0
     - 0
     - 2,906
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_bank
     - whole sign-off, record, clean clone
     - +33.9
     - 0
     - +8.2
     - 0
     - 0
     - 9,313
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top
     - whole sign-off, record, clean clone
     - +26.0
     - 0
     - +8.3
     - 0
     - 0
     - 3,076
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_eco
     - whole sign-off, record, clean clone
     - +5.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,113
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_ind_off
     - whole sign-off, record, clean clone
     - +26.0
     - 0
     - +8.3
     - 0
     - 0
     - 3,076
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_eco_ind_off
     - whole sign-off, record, clean clone
     - +5.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,113
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_bank_1g25
     - whole sign-off, record, clean clone
     - +31.8
     - 0
     - +9.5
     - 0
     - 0
     - 9,342
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_1g25
     - whole sign-off, record, clean clone
     - +21.0
     - 0
     - +7.6
     - 0
     - 0
     - 3,135
   * - :doc:`016-port-buffers`
     - 17641d4
     - btb_top_compact
     - whole sign-off, record, clean clone
     - +50.0
     - 0
     - +9.9
     - 0
     - 0
     - 2,906

.. toctree::
   :hidden:

   001-trial-synthesis
   002-first-placement
   003-placement-repair
   004-scan-stitching
   005-clock-tree-and-routing
   006-partial-signoff
   007-placement-regions
   008-whole-signoff
   009-closure
   010-io-eco
   011-release-1.1
   012-ind-off-masks
   013-release-1.2-grade
   014-release-1.3-compact
   015-recycle-wrap
   016-port-buffers
