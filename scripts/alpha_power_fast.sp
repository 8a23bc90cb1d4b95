FO4 inverter chain at the fast corner, stage delay against supply
.lib @MODELS@/cornerMOSlv.lib mos_ff
.include @CELLS@/sg13g2_stdcell.spice
.param supply=1.32
.temp -40
vdd vdd 0 dc {supply}
vss vss 0 dc 0
vin in 0 pulse(0 {supply} 0.2n 50p 50p 2n 4n)
x1 n1 in vdd vss sg13g2_inv_1
x2 n2 n1 vdd vss sg13g2_inv_1
x3 n3 n2 vdd vss sg13g2_inv_1
x4 n4 n3 vdd vss sg13g2_inv_1
x5 n5 n4 vdd vss sg13g2_inv_1
xl2a l2a n1 vdd vss sg13g2_inv_1
xl2b l2b n1 vdd vss sg13g2_inv_1
xl2c l2c n1 vdd vss sg13g2_inv_1
xl3a l3a n2 vdd vss sg13g2_inv_1
xl3b l3b n2 vdd vss sg13g2_inv_1
xl3c l3c n2 vdd vss sg13g2_inv_1
xl4a l4a n3 vdd vss sg13g2_inv_1
xl4b l4b n3 vdd vss sg13g2_inv_1
xl4c l4c n3 vdd vss sg13g2_inv_1
xl5a l5a n4 vdd vss sg13g2_inv_1
xl5b l5b n4 vdd vss sg13g2_inv_1
xl5c l5c n4 vdd vss sg13g2_inv_1
.control
pre_osdi @OSDI@/psp103.osdi
foreach v 1.14 1.18 1.22 1.26 1.28 1.30 1.32 1.34 1.40 1.50
  alterparam supply = $v
  reset
  tran 2p 6n
  let half = $v / 2
  meas tran up trig v(n2) val=half rise=1 targ v(n4) val=half rise=1
  meas tran down trig v(n2) val=half fall=1 targ v(n4) val=half fall=1
  let stage = (up + down) / 4
  echo "alpha_power: supply $v stage_delay" $&stage
end
quit
.endc
.end
