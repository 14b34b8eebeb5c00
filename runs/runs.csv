run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
002-first-placement,2026-12-23,6a2cc24,place,72.5,0.0,-10.6,0,,16065,74047
003-first-route,2026-12-23,3c01982,final,60.7,0.0,21.5,0,490,15675,76142
004-grid-taps-eco,2026-12-23,635c13f,final,56.1,0.0,7.6,0,0,14792,65730
005-timer-wires-clock-branches,2026-12-23,d0b59f9,final (flow timing only),43.1,0.0,17.1,0,,14887,
006-first-clean-signoff,2026-12-23,c759028,final,56.1,0.0,11.1,0,0,14755,65446
007-closure-release,2026-12-23,6f0be5b,final,56.1,0.0,11.1,0,0,14755,65446
008-gated-sram-clocks,2026-12-23,8884f72,final,50.5,0.0,9.4,0,0,14874,66543
009-release-1-1,2026-12-24,588a17e,final,51.6,0.0,9.9,0,0,14852,66631
010-functional-eco,2026-12-24,509b0bd,final (functional ECO; flow timing only),0.8,0.0,15.1,17,0,15245,69881
011-release-1-2,2026-12-24,509b0bd,final (functional ECO),32.6,0.0,9.9,17,0,15245,69881
013-trial-1ghz,2026-12-24,2a154ea,final (layout B; flow timing),32.6,0.0,8.3,0,0,15369,70338
014-eco-clock-wires,2026-12-24,4f03656,final (functional ECO trial on layout E; flow timing),18.1,0.0,16.0,0,0,,
015-closure-by-class,2026-12-24,47e8cba,final (layout E; flow timing),18.1,0.0,16.0,0,0,15275,69254
016-release-2-0,2026-12-24,a66b612,final (sign-off at 1 GHz),24.6,0.0,9.7,0,0,15275,69254
017-eco-trial-signoff,2026-12-24,e246e06,final (functional ECO trial on release 2.0; sign-off at 1 GHz),24.6,0.0,10.0,0,0,15280,69305
018-release-2-0-both-grades,2026-12-24,0d76da0,final (sign-off at 1 GHz),24.6,0.0,9.7,0,0,15275,69254
019-release-2-0-directed-runs,2026-12-25,9b8b85d,final (sign-off at 1 GHz),24.6,0.0,9.7,0,0,15275,69254
020-release-2-1-trial,2026-12-25,fd041f6,final (metal-only ECO on release 2.0; sign-off at 1 GHz),24.6,0.0,9.6,0,0,15275,69254
021-release-2-1,2026-12-25,ccff45f,final (release 2.1: metal-only ECO on release 2.0; sign-off at 1 GHz),24.6,0.0,9.6,0,0,15275,69254
022-release-2-2-trial,2026-12-25,a0279bf,final (sign-off at 1 GHz; views check failed),26.4,0.0,12.6,0,0,15418,70880
023-release-2-2-output-buffers,2026-12-25,a8c8582,final (stopped during sign-off; flow timer figures),19.6,0.0,17.6,0,,15521,
024-release-2-2,2026-12-25,d7ab839,final (release 2.2; sign-off at 1 GHz),19.5,0.0,9.9,0,0,15433,70880
025-release-2-3-trial,2026-12-26,6c3ce56,final (sign-off passed; placed DEF over the density limit; sign-off at 1 GHz),29.5,0.0,14.7,0,0,15313,68317
026-release-2-3,2026-12-26,c7bd384,final (release 2.3; sign-off at 1 GHz),25.1,0.0,14.1,0,0,15352,69679
027-release-2-4,2026-12-26,d035db2,final (release 2.4; sign-off at 1 GHz),17.4,0.0,13.8,0,0,15285,68806
