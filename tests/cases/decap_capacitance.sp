* Capacitance of the kit's decap cells between VDD and VSS, typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25
.param supply = 1.2

* One cell of each size on its own supply
vdd4 vdd4 0 dc {supply} ac 1
x4 vdd4 0 sg13g2_decap_4
vdd8 vdd8 0 dc {supply} ac 1
x8 vdd8 0 sg13g2_decap_8

.control
ac lin 10 10meg 100meg
let c4 = -imag(i(vdd4)) / (2 * pi * frequency)
let c8 = -imag(i(vdd8)) / (2 * pi * frequency)
meas ac c4_10meg find c4 at=10meg
meas ac c4_100meg find c4 at=100meg
meas ac c8_10meg find c8 at=10meg
meas ac c8_100meg find c8 at=100meg
op
let leak4 = -i(vdd4)
let leak8 = -i(vdd8)
print leak4 leak8
.endc
.end
