run,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,overflow,drc,area_um2,slvt_pct,utilization_pct
001-first-placement,placement,46.0,0,-9.5,0.099,,10277,,
002-six-lanes,placement,29.2,0,-10.8,0.100,,11671,,
003-first-route,routed,34.7,0,8.7,0,442,11950,,
004-column-route,column route (flat timing),12.1,0,5.5,,0,187925,,
005-port-buffers,routed,37.6,0,5.2,0,442,11928,,
006-grid-and-views,routed,56.7,0,8.7,0,0,11935,,
007-signoff,sign-off (partition PASS; column flat),56.7,0,8.7,0,0,11938,,
008-frozen-outline,sign-off (partition PASS; column flat),38.0,0,6.1,0,0,11905,,
009-column-signoff,column whole sign-off (flat timing),35.0,0,6.1,,0,194063,,
010-column-bench,column whole sign-off (flat timing),35.0,0,6.1,,0,194063,,
011-column-reference,column whole sign-off (flat timing),21.6,0,6.1,,0,194063,,
012-column-drop,column drop study (drop check alone),,,,,,194063,,
013-release,release 1.0 (partition PASS; column OPEN on sdc; flat timing),21.6,0,6.1,,0,194063,,
014-release-1.1,release 1.1 (patch PASS; partition 1.0 PASS; column OPEN on sdc; flat timing),21.6,0,6.1,,0,194063,,
015-grade-start,grade: release 1.1 at 833 ps (routed),-73.0,-16966,6.1,,,11936.8,2.64,53.962
015-grade-buffers,grade: swap and sizing with buffers (routed),-0.5,-0.5,5.5,,0,11955.1,6.69,54.045
015-grade,grade: swap sizing useful skew (routed; sign-off +6.0/+5.4),1.7,0,5.5,,0,11937.9,5.99,53.968
016-release-1.2,release 1.2 (grade PASS also --release; 1.0 and patch PASS; columns OPEN: sdc; grade column also bench rows),0.4,0,5.5,,0,194063,6.0,53.968
017-release-1.2.1,release 1.2.1 (1.0 patch and grade PASS; both columns OPEN on sdc alone; column bench on release 1.1's function),0.4,0,5.5,,0,194063,6.0,53.968
018-spares,spare stage: 1237 downsized and 41 groups (routed; sign-off +37.8/+6.1 PASS; spare report distance FAIL),35.1,0,6.2,,0,11944.4,2.6,53.997
019-spares,spare stage: 4452 downsized in two attempts and 65 groups (routed; sign-off +38.1/+6.1 PASS; spare report PASS),35.1,0,6.2,,0,11854.9,2.6,53.592
020-spares-centring,spare groups centred on their bins (routed; sign-off +37.1/+6.2 PASS; spare report PASS; column 27 passed open sdc),35.1,0,6.2,,0,11854.9,2.6,53.592
021-release-2.0,release 2.0 (1.0 patch grade and spares PASS; three columns OPEN on sdc alone; spares frozen table and goals pass),37.1,0,6.2,,0,11854.9,2.6,53.592
022-write-refused,release 2.1 metal-only fix: WRITE_REFUSED from 11 spares with 26 nets rerouted on M1 to M6 (sign-off +37.6/+6.2 PASS with frozen table and goals; column open on sdc alone),37.6,0,6.2,,0,11854.9,2.6,53.592
023-release-3.0,release 3.0 new layout of the three port repairs with area recovery (sign-off +36.1/+6.6 PASS; column open on sdc alone; development build),36.1,0,6.6,,0,11916.5,3.9,53.871
