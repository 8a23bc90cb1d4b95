// Stand-in for bsync that runs release 1.6 beside the working RTL and compares every output port.
`timescale 1ns/1ps

module bsync #(
  parameter int MF_TAPS = 24
) (
  // WEST
  input  logic         dec_valid,
  input  logic [9:0]   dec_i,
  input  logic [9:0]   dec_q,

  // EAST
  output logic         fft_valid,
  output logic [13:0]  fft_i,
  output logic [13:0]  fft_q,
  output logic         fft_sof,
  output logic [15:0]  fft_timing,
  output logic [15:0]  fft_tag,

  // SOUTH
  output logic         eq_seed_valid,
  input  logic         eq_seed_ready,
  output logic [127:0] eq_seed_data,
  output logic [1:0]   eq_seed_beat,
  output logic [15:0]  eq_seed_tag,
  input  logic         eq_wb_valid,
  output logic         eq_wb_ready,
  input  logic [9:0]   eq_wb_addr,
  input  logic [31:0]  eq_wb_data,

  // NORTH
  input  logic         mac_in_valid,
  output logic         mac_in_ready,
  input  logic [31:0]  mac_in_data,
  output logic         mac_out_valid,
  input  logic         mac_out_ready,
  output logic [31:0]  mac_out_data,

  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SEED_WORDS = 1024;
  localparam int SEED_MEET  = 32;       // clk_core cycles between a write-back and a MAC write that meet
  localparam int MEET_KEPT  = 8;        // values kept a word
  localparam int SHOWN      = 5;        // allowed differences printed

  // RELEASE 1.6
  logic         release_fft_valid;
  logic [13:0]  release_fft_i;
  logic [13:0]  release_fft_q;
  logic         release_fft_sof;
  logic [15:0]  release_fft_timing;
  logic [15:0]  release_fft_tag;
  logic         release_eq_seed_valid;
  logic [127:0] release_eq_seed_data;
  logic [1:0]   release_eq_seed_beat;
  logic [15:0]  release_eq_seed_tag;
  logic         release_eq_wb_ready;
  logic         release_mac_in_ready;
  logic         release_mac_out_valid;
  logic [31:0]  release_mac_out_data;
  logic [7:0]   release_scan_out;

  release_bsync #(
    .MF_TAPS (MF_TAPS)
  ) u_release (
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .fft_valid     (release_fft_valid),
    .fft_i         (release_fft_i),
    .fft_q         (release_fft_q),
    .fft_sof       (release_fft_sof),
    .fft_timing    (release_fft_timing),
    .fft_tag       (release_fft_tag),
    .eq_seed_valid (release_eq_seed_valid),
    .eq_seed_ready (eq_seed_ready),
    .eq_seed_data  (release_eq_seed_data),
    .eq_seed_beat  (release_eq_seed_beat),
    .eq_seed_tag   (release_eq_seed_tag),
    .eq_wb_valid   (eq_wb_valid),
    .eq_wb_ready   (release_eq_wb_ready),
    .eq_wb_addr    (eq_wb_addr),
    .eq_wb_data    (eq_wb_data),
    .mac_in_valid  (mac_in_valid),
    .mac_in_ready  (release_mac_in_ready),
    .mac_in_data   (mac_in_data),
    .mac_out_valid (release_mac_out_valid),
    .mac_out_ready (mac_out_ready),
    .mac_out_data  (release_mac_out_data),
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  // WORKING RTL
  // Its outputs drive the ports, so a bench around this module checks it as well.
  working_bsync #(
    .MF_TAPS (MF_TAPS)
  ) u_working (
    .*
  );

  // RUN STATE
  int  core_cycle = 0;                  // rising edges of clk_core from time zero
  int  fab_cycle = 0;
  bit  failed = 1'b0;
  int  allowed_counts = 0;
  int  allowed_seeds = 0;
  int  clears_met = 0;                  // clears that rst_fab_n met
  int  writes_met = 0;                  // write-backs that met a MAC write

  task automatic fail(string port, string clock, int cycle, logic [127:0] release_value,
                      logic [127:0] working_value, string why);
    if (failed)
      return;
    failed = 1'b1;
    $display("lockstep: FAIL %s differs at %s cycle %0d (%0.3f ns): release 1.6 %0h, working %0h%s",
             port, clock, cycle, $realtime, release_value, working_value, why);
    $fatal(1, "lockstep: first difference at %s", port);
  endtask

  // EVENT COUNTER CLEARS
  // A clear of REPORT_DROPS or MISSED_BURSTS may be cut by rst_fab_n in its write
  // cycle, or not (interface, Event counter clears). Once rst_fab_n falls within a
  // cycle of a clear's write cycle in release 1.6, reads of that counter may differ,
  // always by the same count until the next rst_core_n.
  localparam logic [11:0] ADDR_DROPS  = 12'h006;
  localparam logic [11:0] ADDR_MISSED = 12'h008;

  realtime fab_fall_time = -1.0;
  realtime core_edge_time [3] = '{-1.0, -1.0, -1.0};
  bit      counter_free [2] = '{1'b0, 1'b0};
  bit      clear_pending [2] = '{1'b0, 1'b0};
  realtime clear_window_start [2];
  bit      offset_valid [2] = '{1'b0, 1'b0};
  logic [15:0] count_offset [2];

  // A fall inside the write cycle cuts the clear in release 1.6, which then
  // never shows at a clock edge. Its registers change only after this block
  // has run, so the clear is still presented here.
  always @(negedge rst_fab_n) begin
    fab_fall_time = $realtime;
    if (u_release.cfg_req === 1'b1 && u_release.cfg_write === 1'b1
        && (u_release.cfg_addr == ADDR_DROPS || u_release.cfg_addr == ADDR_MISSED)) begin
      counter_free[u_release.cfg_addr == ADDR_MISSED] = 1'b1;
      clears_met++;
      $display("lockstep: rst_fab_n met the clear of 0x%03h in its write cycle (%0.3f ns); its reads are held to interface, Event counter clears",
               u_release.cfg_addr, $realtime);
    end
  end

  always @(negedge rst_core_n)
    offset_valid = '{1'b0, 1'b0};

  // Returns why the rule refuses the difference, or nothing where it allows it.
  function automatic string counter_refusal(int counter, logic [31:0] release_value, logic [31:0] working_value);
    logic [15:0] offset = release_value[15:0] - working_value[15:0];
    if ($isunknown({release_value, working_value}))
      return "an unknown count";
    if (!counter_free[counter])
      return "no clear of it met by rst_fab_n";
    if (release_value[31:16] != working_value[31:16])
      return "bits 31:16 differ";
    if (!offset_valid[counter]) begin
      offset_valid[counter] = 1'b1;
      count_offset[counter] = offset;
    end
    if (offset != count_offset[counter])
      return $sformatf("off by %0d, where the first differing read since rst_core_n was off by %0d",
                       $signed(offset), $signed(count_offset[counter]));
    return "";
  endfunction

  // SEED BANKS
  // The order of a write-back and a MAC write to one seed word is free
  // (interface, Seed banks). A write-back accepted within SEED_MEET cycles of a
  // MAC write that release 1.6 performs to the same word meets it, and a read of
  // that word may then return either value in either design.
  int          wb_cycle [SEED_WORDS];
  logic [31:0] wb_value [SEED_WORDS];
  int          mac_cycle [SEED_WORDS];
  logic [31:0] mac_value [SEED_WORDS];
  logic [31:0] meet_value [SEED_WORDS][MEET_KEPT];
  int          meet_count [SEED_WORDS];

  initial begin
    for (int word = 0; word < SEED_WORDS; word++) begin
      wb_cycle[word] = -SEED_MEET - 1;
      mac_cycle[word] = -SEED_MEET - 1;
      meet_count[word] = 0;
    end
  end

  task automatic seeds_meet(int word);
    if (mac_cycle[word] - wb_cycle[word] > SEED_MEET || wb_cycle[word] - mac_cycle[word] > SEED_MEET)
      return;
    meet_value[word][meet_count[word] % MEET_KEPT] = wb_value[word];
    meet_value[word][(meet_count[word] + 1) % MEET_KEPT] = mac_value[word];
    meet_count[word] += 2;
    writes_met++;
  endtask

  function automatic bit seed_value_met(int word, logic [31:0] value);
    for (int k = 0; k < MEET_KEPT && k < meet_count[word]; k++)
      if (meet_value[word][k] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string seed_refusal(int word, logic [31:0] release_value, logic [31:0] working_value);
    if ($isunknown({release_value, working_value}))
      return "an unknown value";
    if (meet_count[word] == 0)
      return "it met no MAC write";
    if (!seed_value_met(word, release_value) || !seed_value_met(word, working_value))
      return $sformatf("%0h is not a value of the writes that met", seed_value_met(word, working_value) ? release_value : working_value);
    return "";
  endfunction

  // DETECTOR AND MATCHED-FILTER SETTINGS
  // These settings reach the filter a few cycles after their write, so the
  // interface lets the MAC write them only while no burst is scheduled. A write
  // that changes one while release 1.6 has a burst queued or armed breaks that
  // rule, and the run stops there, since the comparison after it would prove
  // nothing.
  localparam logic [11:0] ADDR_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_FLOOR     = 12'h003;

  function automatic bit taps_change(logic [MF_TAPS-1:0] taps, logic [31:0] value, bit high);
    for (int tap = 0; tap < MF_TAPS; tap++)
      if ((tap >= 32) == high && taps[tap] !== value[tap % 32])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit settings_change(logic [11:0] addr, logic [31:0] value);
    case (addr)
      ADDR_THRESHOLD: return value[7:0] !== u_release.thr;
      ADDR_FLOOR:     return value[27:0] !== u_release.energy_floor;
      12'h010:        return taps_change(u_release.mf_sign_i, value, 1'b0);
      12'h011:        return taps_change(u_release.mf_sign_i, value, 1'b1);
      12'h012:        return taps_change(u_release.mf_sign_q, value, 1'b0);
      12'h013:        return taps_change(u_release.mf_sign_q, value, 1'b1);
      12'h014:        return taps_change(u_release.mf_enable, value, 1'b0);
      12'h015:        return taps_change(u_release.mf_enable, value, 1'b1);
      default:        return 1'b0;
    endcase
  endfunction

  // EGRESS PACKETS
  // The words taken at mac_out are framed, so that a differing data word is
  // known by the packet that it belongs to.
  int          egress_word = 0;               // 0 while a header is due
  logic [3:0]  egress_opcode;
  int          egress_length;
  logic [11:0] egress_field;

  always @(negedge rst_fab_n)
    egress_word = 0;

  // CLK_CORE PORTS
  task automatic compare_core();
    string clock = "clk_core";

    if (release_fft_valid !== fft_valid)
      fail("fft_valid", clock, core_cycle, release_fft_valid, fft_valid, "");
    if (release_fft_i !== fft_i)
      fail("fft_i", clock, core_cycle, release_fft_i, fft_i, "");
    if (release_fft_q !== fft_q)
      fail("fft_q", clock, core_cycle, release_fft_q, fft_q, "");
    if (release_fft_sof !== fft_sof)
      fail("fft_sof", clock, core_cycle, release_fft_sof, fft_sof, "");
    if (release_fft_timing !== fft_timing)
      fail("fft_timing", clock, core_cycle, release_fft_timing, fft_timing, "");
    if (release_fft_tag !== fft_tag)
      fail("fft_tag", clock, core_cycle, release_fft_tag, fft_tag, "");
    if (release_eq_seed_valid !== eq_seed_valid)
      fail("eq_seed_valid", clock, core_cycle, release_eq_seed_valid, eq_seed_valid, "");
    if (release_eq_seed_beat !== eq_seed_beat)
      fail("eq_seed_beat", clock, core_cycle, release_eq_seed_beat, eq_seed_beat, "");
    if (release_eq_seed_tag !== eq_seed_tag)
      fail("eq_seed_tag", clock, core_cycle, release_eq_seed_tag, eq_seed_tag, "");
    if (release_eq_wb_ready !== eq_wb_ready)
      fail("eq_wb_ready", clock, core_cycle, release_eq_wb_ready, eq_wb_ready, "");

    // Each differing seed word of a beat must be one that met a MAC write.
    if (!failed && release_eq_seed_data !== eq_seed_data) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] release_word = release_eq_seed_data[32 * slot +: 32];
        logic [31:0] working_word = eq_seed_data[32 * slot +: 32];
        int word = {eq_seed_tag[5:0], eq_seed_beat, 2'(slot)};

        if (release_word === working_word)
          continue;
        if (eq_seed_valid !== 1'b1) begin
          fail("eq_seed_data", clock, core_cycle, release_eq_seed_data, eq_seed_data, ", valid low");
        end else begin
          string refusal = seed_refusal(word, release_word, working_word);
          if (refusal == "")
            note_seed(word, "eq_seed_data", core_cycle);
          else
            fail("eq_seed_data", clock, core_cycle, release_eq_seed_data, eq_seed_data,
                 $sformatf(", word 0x%0h refused: %0s (interface, Seed banks)", word, refusal));
        end
      end
    end
  endtask

  task automatic note_seed(int word, string port, int cycle);
    if (allowed_seeds < SHOWN)
      $display("lockstep: %s word 0x%0h differs at cycle %0d (%0.3f ns), allowed by interface, Seed banks",
               port, word, cycle, $realtime);
    allowed_seeds++;
  endtask

  // CLK_FAB PORTS
  task automatic compare_fab();
    string clock = "clk_fab";

    if (release_mac_in_ready !== mac_in_ready)
      fail("mac_in_ready", clock, fab_cycle, release_mac_in_ready, mac_in_ready, "");
    if (release_mac_out_valid !== mac_out_valid)
      fail("mac_out_valid", clock, fab_cycle, release_mac_out_valid, mac_out_valid, "");
    if (!failed && release_mac_out_data !== mac_out_data) begin
      bit    data_word = mac_out_valid === 1'b1 && egress_word == 1;
      string refusal;

      if (data_word && egress_opcode == 4'd3 && egress_length == 1
          && (egress_field == ADDR_DROPS || egress_field == ADDR_MISSED)) begin
        refusal = counter_refusal(egress_field == ADDR_MISSED, release_mac_out_data, mac_out_data);
        if (refusal != "") begin
          fail("mac_out_data", clock, fab_cycle, release_mac_out_data, mac_out_data,
               $sformatf(", read of 0x%03h refused: %0s (interface, Event counter clears)", egress_field, refusal));
        end else begin
          if (allowed_counts < SHOWN)
            $display("lockstep: mac_out_data of a read of 0x%03h differs at clk_fab cycle %0d (%0.3f ns): release 1.6 %0h, working %0h, allowed by interface, Event counter clears",
                     egress_field, fab_cycle, $realtime, release_mac_out_data, mac_out_data);
          allowed_counts++;
        end
      end else if (data_word && egress_opcode == 4'd7 && egress_length == 1) begin
        refusal = seed_refusal(egress_field[9:0], release_mac_out_data, mac_out_data);
        if (refusal != "")
          fail("mac_out_data", clock, fab_cycle, release_mac_out_data, mac_out_data,
               $sformatf(", read of seed word 0x%0h refused: %0s (interface, Seed banks)", egress_field[9:0], refusal));
        else
          note_seed(egress_field[9:0], "mac_out_data", fab_cycle);
      end else begin
        fail("mac_out_data", clock, fab_cycle, release_mac_out_data, mac_out_data, "");
      end
    end
  endtask

  task automatic compare_scan(string clock, int cycle);
    if (release_scan_out !== scan_out)
      fail("scan_out", clock, cycle, release_scan_out, scan_out, "");
  endtask

  // CLK_CORE EDGES
  // Outputs are read at the edge, before it changes them, as a register of the
  // next block would take them.
  always @(posedge clk_core) begin
    core_cycle++;
    compare_core();
    compare_scan("clk_core", core_cycle);

    core_edge_time[2] = core_edge_time[1];
    core_edge_time[1] = core_edge_time[0];
    core_edge_time[0] = $realtime;

    // A clear is judged one edge after its write cycle, so that a fall in the
    // cycle before or after it counts as well.
    for (int counter = 0; counter < 2; counter++) begin
      if (clear_pending[counter]) begin
        clear_pending[counter] = 1'b0;
        if (fab_fall_time > clear_window_start[counter]) begin
          counter_free[counter] = 1'b1;
          clears_met++;
          $display("lockstep: rst_fab_n met the clear of 0x%03h at clk_core cycle %0d (%0.3f ns); its reads are held to interface, Event counter clears",
                   counter ? ADDR_MISSED : ADDR_DROPS, core_cycle, $realtime);
        end
      end
    end

    if (u_release.cfg_req === 1'b1 && u_release.cfg_write === 1'b1) begin
      if (u_release.cfg_addr == ADDR_DROPS || u_release.cfg_addr == ADDR_MISSED) begin
        clear_pending[u_release.cfg_addr == ADDR_MISSED] = 1'b1;
        clear_window_start[u_release.cfg_addr == ADDR_MISSED] = core_edge_time[2];
      end
      if ((u_release.status_queued != 3'd0 || u_release.status_armed)
          && settings_change(u_release.cfg_addr, u_release.cfg_wdata) && !failed) begin
        failed = 1'b1;
        $display("lockstep: FAIL the write of 0x%03h at clk_core cycle %0d (%0.3f ns) changes a setting while a burst is scheduled (interface, Detector and matched-filter settings)",
                 u_release.cfg_addr, core_cycle, $realtime);
        $fatal(1, "lockstep: settings written while a burst is scheduled");
      end
    end

    if (eq_wb_valid === 1'b1 && eq_wb_ready === 1'b1) begin
      wb_cycle[eq_wb_addr] = core_cycle;
      wb_value[eq_wb_addr] = eq_wb_data;
      seeds_meet(eq_wb_addr);
    end
    if (u_release.mac_seed_ack === 1'b1 && u_release.mac_seed_we === 1'b1) begin
      mac_cycle[u_release.mac_seed_addr] = core_cycle;
      mac_value[u_release.mac_seed_addr] = u_release.mac_seed_wdata;
      seeds_meet(u_release.mac_seed_addr);
    end
  end

  // CLK_FAB EDGES
  always @(posedge clk_fab) begin
    fab_cycle++;
    compare_fab();
    compare_scan("clk_fab", fab_cycle);

    if (mac_out_valid === 1'b1 && mac_out_ready === 1'b1) begin
      if (egress_word == 0) begin
        egress_opcode = mac_out_data[31:28];
        egress_length = mac_out_data[27:24];
        egress_field  = mac_out_data[11:0];
        egress_word   = egress_length > 0;
      end else begin
        egress_word = egress_word == egress_length ? 0 : egress_word + 1;
      end
    end
  end

  final begin
    if (!failed) begin
      $display("lockstep: %0d clears met by rst_fab_n, %0d seed writes that met", clears_met, writes_met);
      $display("lockstep: %0d clk_core and %0d clk_fab edges compared, %0d differences allowed by Event counter clears, %0d by Seed banks",
               core_cycle, fab_cycle, allowed_counts, allowed_seeds);
    end
  end

endmodule
