Runs
====

One row for each run that reached a stage worth recording. Slacks are sign-off's where the row names a sign-off
run, else the flow's own report at the slow corner (setup) and fast corner (hold). Overflow counts global-route
edges with more wires than free tracks. Area is standard-cell area without taps, fill and macros. The records
beside this file give cause, fix and figures of the runs that decided something. The pictures are the final stage's
(``flow/picture.tcl``, ``flow/top/picture.tcl``), the partitions' scaled down.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 7 10 11

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - placement (16 contexts)
     - 4b30614
     - acl_column
     - global placement
     - +63.2
     - 0
     - n/a
     - n/a
     - n/a
     - 6,943
   * - placement
     - 4b30614
     - acl_head
     - global placement
     - +59.3
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - placement
     - 4b30614
     - ormara_acl
     - global placement
     - -215.8
     - -1,009.5
     - n/a
     - n/a
     - n/a
     - 390
   * - column-signoff-1
     - 0feeb70
     - acl_column
     - sign-off
     - +33.4
     - 0
     - +8.4
     - 0
     - 0
     - 8,445
   * - head sign-off (record)
     - a2693a0
     - acl_head
     - sign-off, PASS
     - +76.3
     - 0
     - +6.3
     - 0
     - 0
     - 1,162
   * - column sign-off (record)
     - a2693a0
     - acl_column
     - sign-off, PASS
     - +32.6
     - 0
     - +11.8
     - 0
     - 0
     - 8,522
   * - top-signoff-1
     - 3028219
     - ormara_acl
     - sign-off, stopped after ir
     - +14.4
     - 0
     - +8.0
     - 0
     - n/a
     - 784
   * - flat-timing
     - f9b80d3
     - block
     - flat timing
     - +20.5
     - 0
     - +1.8
     - n/a
     - n/a
     - n/a
   * - top sign-off (record)
     - 885d384
     - ormara_acl
     - sign-off, PASS
     - +11.0
     - 0
     - +8.3
     - 0
     - 0
     - 784
   * - top with port skew (review-2)
     - e306550
     - ormara_acl
     - sign-off timing only, FAIL
     - +11.0
     - 0
     - -15.2
     - n/a
     - n/a
     - 784
   * - flat-timing, hold margin 10
     - before d4f6cde
     - block
     - flat timing, FAIL
     - +10.2
     - 0
     - -1.3
     - n/a
     - n/a
     - n/a
   * - flat-timing
     - d4f6cde
     - block
     - flat timing
     - +22.1
     - 0
     - +11.6
     - n/a
     - n/a
     - n/a
   * - head sign-off (record)
     - 808bce0
     - acl_head
     - sign-off, PASS
     - +76.3
     - 0
     - +6.3
     - 0
     - 0
     - 1,162
   * - column sign-off (record)
     - 808bce0
     - acl_column
     - sign-off, PASS
     - +24.7
     - 0
     - +9.0
     - 0
     - 0
     - 9,285
   * - column B-stepping (record)
     - 0e91d6e
     - acl_column
     - sign-off, PASS
     - +14.4
     - 0
     - +8.6
     - 0
     - 0
     - 9,375
   * - head B-stepping (record)
     - 0e91d6e
     - acl_head
     - sign-off, PASS
     - +70.4
     - 0
     - +6.5
     - 0
     - 0
     - 1,181
   * - top B-stepping
     - 0e91d6e
     - ormara_acl
     - sign-off, stopped before DRC, FAIL electrical
     - +27.6
     - 0
     - +6.8
     - 0
     - n/a
     - 839
   * - top sign-off (record)
     - 9319aad
     - ormara_acl
     - sign-off, PASS
     - +29.1
     - 0
     - +12.8
     - 0
     - 0
     - 837
   * - top regrouped, clock under the top slot
     - uncommitted, on f373034
     - ormara_acl
     - sign-off slack and electrical, FAIL
     - -9.3
     - -9.3
     - -8.9
     - 0
     - n/a
     - 882
   * - top regrouped
     - 98bae4d
     - ormara_acl
     - sign-off slack and electrical, PASS
     - +15.7
     - 0
     - +7.7
     - 0
     - 0
     - 914
   * - flat-timing
     - 98bae4d
     - block
     - flat timing
     - +5.2
     - 0
     - +11.6
     - n/a
     - n/a
     - n/a
   * - column sign-off
     - 98bae4d
     - acl_column
     - sign-off, PASS (testbench before 2f80d69)
     - +35.9
     - 0
     - +11.6
     - 0
     - 0
     - 9,247
   * - head sign-off
     - 98bae4d
     - acl_head
     - sign-off, PASS (testbench before 2f80d69)
     - +48.1
     - 0
     - +12.2
     - 0
     - 0
     - 1,170
   * - release sign-off (record)
     - dcac9bd
     - acl_column
     - sign-off, PASS
     - +35.9
     - 0
     - +11.6
     - 0
     - 0
     - 9,247
   * - release sign-off (record)
     - dcac9bd
     - acl_head
     - sign-off, PASS
     - +48.1
     - 0
     - +12.2
     - 0
     - 0
     - 1,170
   * - release sign-off, B-stepping (record)
     - dcac9bd
     - acl_column
     - sign-off, PASS
     - +37.5
     - 0
     - +9.0
     - 0
     - 0
     - 9,337
   * - release sign-off, B-stepping (record)
     - dcac9bd
     - acl_head
     - sign-off, PASS
     - +47.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,180
   * - release sign-off, B-stepping
     - dcac9bd
     - ormara_acl
     - sign-off, FAIL electrical, stopped in DRC
     - met
     - 0
     - met
     - 0
     - n/a
     - 916
   * - release flat-timing
     - dcac9bd
     - block
     - flat timing, both steppings
     - +5.2 (B +5.0)
     - 0
     - +11.6 (B +8.1)
     - n/a
     - n/a
     - n/a
   * - release sign-off (record)
     - dcac9bd
     - ormara_acl
     - sign-off, PASS
     - +15.7
     - 0
     - +7.7
     - 0
     - 0
     - 914
   * - top B-stepping, ECO on sign-off's extraction (record)
     - 6e7234a
     - ormara_acl
     - sign-off, PASS
     - +15.7
     - 0
     - +3.5
     - 0
     - 0
     - 916
   * - release 1.0.1 sign-off (record)
     - 2d0b73e
     - acl_column
     - sign-off, PASS
     - +35.9
     - 0
     - +11.6
     - 0
     - 0
     - 9,247
   * - release 1.0.1 sign-off (record)
     - 2d0b73e
     - acl_head
     - sign-off, PASS
     - +48.1
     - 0
     - +12.2
     - 0
     - 0
     - 1,170
   * - release 1.0.1 sign-off (record)
     - 2d0b73e
     - ormara_acl
     - sign-off, PASS
     - +15.7
     - 0
     - +7.7
     - 0
     - 0
     - 914
   * - release 1.0.1 sign-off, B-stepping (record)
     - 2d0b73e
     - acl_column
     - sign-off, PASS
     - +37.5
     - 0
     - +9.0
     - 0
     - 0
     - 9,337
   * - release 1.0.1 sign-off, B-stepping (record)
     - 2d0b73e
     - acl_head
     - sign-off, PASS
     - +47.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,180
   * - release 1.0.1 sign-off, B-stepping (record)
     - 2d0b73e
     - ormara_acl
     - sign-off, PASS
     - +15.7
     - 0
     - +3.5
     - 0
     - 0
     - 916
   * - release 1.0.1 flat-timing
     - 2d0b73e
     - block
     - flat timing, both steppings
     - +5.2 (B +5.7)
     - 0
     - +11.6 (B +8.4)
     - n/a
     - n/a
     - n/a
   * - B-stepping ECO, one round (slack and electrical)
     - 24117ed
     - ormara_acl
     - sign-off slack and electrical, FAIL transition 80.6 ps and minimum period
     - not read
     - 0
     - not read
     - 0
     - n/a
     - n/a
   * - B-stepping ECO, two rounds (slack and electrical)
     - c66cd4d
     - acl_column
     - sign-off slack and electrical, PASS
     - +21.5
     - 0
     - +9.8
     - 0
     - n/a
     - 9,114
   * - B-stepping ECO, two rounds (slack and electrical)
     - c66cd4d
     - acl_head
     - sign-off slack and electrical, PASS
     - +53.7
     - 0
     - +13.3
     - 0
     - n/a
     - 1,211
   * - B-stepping ECO, two rounds (slack and electrical)
     - c66cd4d
     - ormara_acl
     - sign-off slack and electrical, PASS
     - +21.8
     - 0
     - +11.3
     - 0
     - n/a
     - 1,011
   * - release 1.1 sign-off (record)
     - c66cd4d
     - acl_column
     - sign-off, PASS
     - +34.6
     - 0
     - +12.7
     - 0
     - 0
     - 9,050
   * - release 1.1 sign-off (record)
     - c66cd4d
     - acl_head
     - sign-off, PASS
     - +57.5
     - 0
     - +12.7
     - 0
     - 0
     - 1,208
   * - release 1.1 sign-off (record)
     - c66cd4d
     - ormara_acl
     - sign-off, PASS
     - +20.4
     - 0
     - +8.8
     - 0
     - 0
     - 1,000
   * - release 1.1 sign-off, B-stepping (record)
     - c66cd4d
     - acl_column
     - sign-off, PASS
     - +21.5
     - 0
     - +9.8
     - 0
     - 0
     - 9,114
   * - release 1.1 sign-off, B-stepping (record)
     - c66cd4d
     - acl_head
     - sign-off, PASS
     - +53.7
     - 0
     - +13.3
     - 0
     - 0
     - 1,211
   * - release 1.1 sign-off, B-stepping (record)
     - c66cd4d
     - ormara_acl
     - sign-off, PASS
     - +21.8
     - 0
     - +11.3
     - 0
     - 0
     - 1,011
   * - release 1.1 flat-timing
     - c66cd4d
     - block
     - flat timing, both steppings
     - +24.4 (B +13.6)
     - 0
     - +11.8 (B +9.8)
     - n/a
     - n/a
     - n/a
   * - release 1.2, last grant in a register
     - working tree
     - ormara_acl
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 24
     - n/a
     - n/a
   * - release 1.2, adjustment 0.20
     - working tree
     - ormara_acl
     - sign-off timing, FAIL
     - -1.5
     - -1.5
     - +0.6
     - 0
     - n/a
     - n/a
   * - release 1.2 first record
     - 308efd7
     - acl_column
     - sign-off, B-stepping, FAIL (electrical)
     - +14.7
     - 0
     - +12.2
     - 0
     - 0
     - 9,094
   * - release 1.2 sign-off (record)
     - 3746b6a
     - acl_column
     - sign-off, PASS
     - +31.5
     - 0
     - +11.0
     - 0
     - 0
     - 9,025
   * - release 1.2 sign-off (record)
     - 3746b6a
     - acl_head
     - sign-off, PASS
     - +57.5
     - 0
     - +12.7
     - 0
     - 0
     - 1,208
   * - release 1.2 sign-off (record)
     - 3746b6a
     - ormara_acl
     - sign-off, PASS
     - +4.0
     - 0
     - +11.1
     - 0
     - 0
     - 910
   * - release 1.2 sign-off, B-stepping (record)
     - 3746b6a
     - acl_column
     - sign-off, PASS
     - +16.5
     - 0
     - +11.7
     - 0
     - 0
     - 9,094
   * - release 1.2 sign-off, B-stepping (record)
     - 3746b6a
     - acl_head
     - sign-off, PASS
     - +50.9
     - 0
     - +13.3
     - 0
     - 0
     - 1,211
   * - release 1.2 sign-off, B-stepping (record)
     - 3746b6a
     - ormara_acl
     - sign-off, PASS
     - +5.9
     - 0
     - +11.2
     - 0
     - 0
     - 916
   * - release 1.2 flat-timing
     - 3746b6a
     - block
     - flat timing, both steppings
     - +9.0 (B +11.8)
     - 0
     - +14.5 (B +11.7)
     - n/a
     - n/a
     - n/a
   * - clock mend, twin of the gated root (working tree on 7033fac)
     - 7033fac
     - acl_column
     - mend and final; clock transition 54.8 ps
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - top on the twin-mended column (working tree on 7033fac)
     - 7033fac
     - ormara_acl
     - final (flow report); rst_n recovery
     - -225.8
     - -451.6
     - +7.1
     - 0
     - 0
     - n/a
   * - top on the pulled column, tree not locked (working tree)
     - 7033fac
     - ormara_acl
     - final (flow report); clock transition 82.6 ps
     - +15.7
     - 0
     - +14.2
     - 0
     - 0
     - n/a
   * - release 1.3 sign-off (record)
     - 19d5eff
     - acl_column
     - sign-off, PASS
     - +31.5
     - 0
     - +10.1
     - 0
     - 0
     - 9,025
   * - release 1.3 sign-off (record)
     - 19d5eff
     - acl_head
     - sign-off, PASS
     - +57.5
     - 0
     - +12.7
     - 0
     - 0
     - 1,208
   * - release 1.3 sign-off (record)
     - 19d5eff
     - ormara_acl
     - sign-off, PASS
     - +8.9
     - 0
     - +4.0
     - 0
     - 0
     - 933
   * - release 1.3 sign-off, B-stepping (record)
     - 19d5eff
     - acl_column
     - sign-off, PASS
     - +13.9
     - 0
     - +11.7
     - 0
     - 0
     - 9,094
   * - release 1.3 sign-off, B-stepping (record)
     - 19d5eff
     - acl_head
     - sign-off, PASS
     - +50.9
     - 0
     - +13.3
     - 0
     - 0
     - 1,211
   * - release 1.3 sign-off, B-stepping (record)
     - 19d5eff
     - ormara_acl
     - sign-off, PASS
     - +10.4
     - 0
     - +11.3
     - 0
     - 0
     - 943
   * - release 1.3 flat-timing
     - 19d5eff
     - block
     - flat timing, both steppings
     - +19.7 (B +13.8)
     - 0
     - +5.3 (B +6.8)
     - n/a
     - n/a
     - n/a
