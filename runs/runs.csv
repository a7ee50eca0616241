run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
lcr_tile-01,lcr_tile,power grid,,,,,,,,f523597,Metal5 strap offset taken as an edge put straps on rails (PDN-0179); offset is the centre line
lcr_tile-02,lcr_tile,synthesis,0.04,,,,,208510,14985,a162cdc,synthesis estimate of the layout; 1747 registers and 64 clock gates
lcr_tile-02,lcr_tile,detailed placement,-3.642,-1391.5,,,,260800,17914,a162cdc,setup repair line removed; register-file read tree on long wires
lcr_tile-02,lcr_tile,detailed placement,0.968,0.000,,,,254912,17238,a162cdc,with setup repair at placement; ideal clocks
