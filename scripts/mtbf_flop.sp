Synchronizer flop sg13g2_sdfrbpq_1, clock-to-Q against data-to-clock offset near the metastable point
.lib @MODELS@/cornerMOSlv.lib @CORNER@
.include @CELLS@/sg13g2_stdcell.spice
.param supply=@SUPPLY@
.temp @TEMP@
.option reltol=1e-5 abstol=1e-13 vntol=1e-7

* SUPPLIES
vdd vdd 0 dc {supply}
vss vss 0 dc 0

* STIMULUS
* The clock rises at 0.5 ns to load the starting state and at 2 ns for the
* test. The control loop below rewrites the data waveform.
vclk clock_source 0 pwl(0 0 0.5n 0 0.53n {supply} 1.2n {supply} 1.23n 0 2n 0 2.03n {supply})
vdata data_source 0 pwl(0 0 1.8n 0 1.83n {supply})
vreset reset_source 0 pwl(0 0 50p 0 80p {supply})

* DRIVERS AND LOADS
xclock clk clock_source vdd vss sg13g2_buf_2
xdata d data_source vdd vss sg13g2_buf_1
xreset reset_b reset_source vdd vss sg13g2_buf_1
cclock clk 0 4f
xflop q clk d reset_b 0 0 vdd vss sg13g2_sdfrbpq_1
xload q_load q vdd vss sg13g2_buf_1
cq q 0 2f

.control
set num_threads=1
pre_osdi @OSDI@/psp103.osdi
pre_osdi @OSDI@/psp103_nqs.osdi
let half = @SUPPLY@ / 2
let full = @SUPPLY@
let edge = 30p
let data = vector(6)

* Case 1 is a rising D, case 2 a falling D after a 1 was loaded at the
* first edge. The early side of the offset captures the new value.
foreach case 1 2
  let early = 1.5n
  let late = 2.3n

  * BISECTION, THEN THE SWEEP ON THE EARLY SIDE
  * The first offset of the sweep gives the nominal clock-to-Q, the rest
  * run from 316 ps down to 0.1 as in half decades.
  let run = 0
  while run lt 36 + 21
    let offset = 500p
    if run gt 36
      let offset = 10^(-9.5 - 0.5 * (run - 37))
    end
    let moment = early - offset
    if run lt 36
      let moment = (early + late) / 2
    end
    let data[0] = 0
    let data[1] = 0
    let data[2] = moment
    let data[3] = 0
    let data[4] = moment + edge
    let data[5] = full
    if $case = 2
      let data[1] = full
      let data[3] = full
      let data[5] = 0
    end
    alter @vdata[pwl] = data
    tran 5p 7n
    meas tran qend find v(q) at=6.95n
    let captured = qend gt half
    if $case = 2
      let captured = qend lt half
    end
    set got = 0
    if captured
      set got = 1
      meas tran tcq trig v(clk) val=$&half rise=2 targ v(q) val=$&half cross=last
      if run ge 36
        echo "mtbf_flop: case $case offset $&offset clock_to_q $&tcq"
      end
    else
      if run ge 36
        echo "mtbf_flop: case $case offset $&offset not_captured"
      end
    end

    * Bisection state lives in the constant plot, which every run can read.
    setplot const
    if run lt 36
      if $got = 1
        let early = moment
      else
        let late = moment
      end
    end
    destroy all
    let run = run + 1
  end
  let width = late - early
  echo "mtbf_flop: case $case bracket $&width"
end
echo "mtbf_flop: done"
quit
.endc
.end
