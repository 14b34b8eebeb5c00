run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
002-first-placement,2026-12-23,6a2cc24,place,72.5,0.0,-10.6,0,,16065,74047
