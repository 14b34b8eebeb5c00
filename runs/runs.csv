run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
002-first-placement,2026-12-23,6a2cc24,place,72.5,0.0,-10.6,0,,16065,74047
003-first-route,2026-12-23,3c01982,final,60.7,0.0,21.5,0,490,15675,76142
004-grid-taps-eco,2026-12-23,635c13f,final,56.1,0.0,7.6,0,0,14792,65730
