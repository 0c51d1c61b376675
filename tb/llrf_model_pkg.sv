`timescale 1ns / 1ps

package llrf_model_pkg;
  import llrf_ref_pkg::*;

  localparam int MAX_ENGINES = 4;
  localparam int BUNCHES = 10;
  localparam int CAV_DELAY = 9;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5246;

  typedef struct packed {
    logic        valid;
    logic [4:0]  mark;
    logic        restart;
    logic [79:0] i;
    logic [79:0] q;
  } sample_t;

  typedef struct packed {
    logic [8:0]       beam_ctrl;
    logic [23:0]      mag_threshold;
    logic [1:0]       ref_group;
    logic [15:0]      gain_p, gain_i, gain_c;
    logic [31:0]      harmonic;
    logic [31:0]      common;
    logic [15:0]      term;
    logic [24:0]      last_bunch;
    logic [3:0][31:0] cavity;
    logic [3:0][15:0] prev_amp, prev_phase;
    logic [15:0]      prev_term;
    logic [3:0]       prev_running;
    logic [3:0][15:0] tx_amp, tx_phase;
    logic [3:0]       tx_valid;
    logic [3:0][15:0] tx_prog, tx_hc;
  } regs_t;

  typedef struct packed {
    logic [15:0] count;
    logic [7:0]  slot;
    logic [7:0]  last_slot;
    logic        active;
    logic        open;
    logic [15:0] first, last;
    logic [23:0] sum_i, sum_q;
    logic [15:0] offset;
    logic        window_pending, offset_pending;
    logic [7:0]  window_row, offset_row;
    logic [63:0] window_due, offset_due;
  } gate_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] t1;
    logic [7:0]  slot;
    logic [15:0] phase;
    logic [25:0] magnitude;
    logic [15:0] offset;
    logic [15:0] error;
    logic        empty;
    logic [15:0] gain_p, gain_i, gain_c;
    logic [31:0] integrator;
    logic        drop;
  } bunch_t;

  typedef struct packed {
    logic             running;
    logic [43:0]      acc_amp, acc_phase, inc_amp, inc_phase;
    logic [15:0]      target_amp, target_phase;
    logic [25:0]      length;
    logic [25:0]      position;
    logic [2:0]       fetch;
    logic [6:0]       fetch_index;
    logic [3:0][31:0] words;
    logic             ready;
    logic [6:0]       index;
    logic [7:0]       seen;
    logic [8:0]       ctrl;
  } seq_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  group;
    logic [31:0] result;
  } cav_entry_t;

  typedef struct packed {
    logic [3:0][2:0]  count;
    logic [3:0][23:0] acc_i, acc_q;
    logic [3:0]       pend;
    logic [3:0][23:0] pend_i, pend_q;
    logic [3:0]       held;
    logic [3:0][23:0] held_i, held_q;
    logic [MAX_ENGINES-1:0][1:0] last;
    logic [MAX_ENGINES-1:0][CAV_DELAY-1:0] valid;
    logic [MAX_ENGINES-1:0][CAV_DELAY-1:0][1:0] group;
    logic [MAX_ENGINES-1:0][CAV_DELAY-1:0][31:0] result;
  } cav_t;

  // a cycle in which a history performs a bus access, the free and busy port cycles it let pass
  // before, and for SEQ_CTRL the state of the sequencer it meets
  typedef struct packed {
    logic [63:0] cycle;
    logic [31:0] value;
    logic [7:0]  skips;
    logic [7:0]  busy;
    logic [3:0]  fetch_state;
  } access_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic        offset;
    logic [7:0]  row;
  } row_read_t;

  typedef struct packed {
    logic [63:0] t1;
    logic [7:0]  slot;
    logic        empty;
    logic [15:0] term;
    logic [15:0] term_before;
    logic [15:0] phase;
    logic [15:0] error;
    logic [15:0] offset;
    logic [15:0] reference;
  } bunch_note_t;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [23:0] widen(input logic [15:0] value);
    return 24'(signed'(value));
  endfunction

  class core_model;
    // CAV_ENGINES of the design, 1, 2 or 4
    int          engines;
    logic [63:0] cycle;
    regs_t       r;
    gate_t       gate;
    bunch_t      bunch[BUNCHES];
    seq_t        seq[4];
    cav_t        cav;

    logic [31:0]  gate_table[256];
    logic [31:0]  offset_table[256];
    logic [31:0]  integ_table[256];
    logic [31:0]  bp_table[4][512];
    logic [255:0] gate_known, offset_known, integ_known;
    logic [511:0] bp_known[4];
    logic [63:0]  signature;

    // hypothesis bookkeeping
    int          variant;
    int          next_xfer;
    int          committed;
    longint      last_perform;
    logic        op_valid;
    logic [15:0] op_addr;
    logic [31:0] op_data;
    int          skips;
    int          busy;
    access_t     performed[$];
    access_t     reads[$];
    row_read_t   row_reads[$];

    // pins of the first reset cycle when the output flops clear one edge late
    logic             alt_valid;
    logic [3:0][15:0] alt_amp, alt_phase;
    logic [3:0]       alt_tx_valid;

    string       problem;
    int          lost_bunches;
    bunch_note_t notes[$];

    function new(input int engine_count = 2);
      engines = engine_count;
      cycle = 0;
      signature = 0;
      gate_known = '0;
      offset_known = '0;
      integ_known = '0;
      for (int g = 0; g < 4; g++) bp_known[g] = '0;
      for (int k = 0; k < 256; k++) begin
        gate_table[k] = 0;
        offset_table[k] = 0;
        integ_table[k] = 0;
      end
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < 512; k++) bp_table[g][k] = 0;
      variant = 0;
      committed = -1;
      next_xfer = 0;
      last_perform = 0;
      op_valid = 0;
      op_addr = 0;
      op_data = 0;
      skips = 0;
      busy = 0;
      alt_valid = 0;
      problem = "";
      lost_bunches = 0;
      clear_state();
    endfunction

    function core_model copy();
      core_model other = new(engines);
      other.cycle = cycle;
      other.r = r;
      other.gate = gate;
      other.bunch = bunch;
      other.seq = seq;
      other.cav = cav;
      other.gate_table = gate_table;
      other.offset_table = offset_table;
      other.integ_table = integ_table;
      other.bp_table = bp_table;
      other.gate_known = gate_known;
      other.offset_known = offset_known;
      other.integ_known = integ_known;
      other.bp_known = bp_known;
      other.signature = signature;
      other.variant = variant;
      other.committed = committed;
      other.next_xfer = next_xfer;
      other.last_perform = last_perform;
      other.op_valid = op_valid;
      other.op_addr = op_addr;
      other.op_data = op_data;
      other.skips = skips;
      other.busy = busy;
      other.performed = performed;
      other.reads = reads;
      other.row_reads = row_reads;
      other.alt_valid = alt_valid;
      other.alt_amp = alt_amp;
      other.alt_phase = alt_phase;
      other.alt_tx_valid = alt_tx_valid;
      other.problem = problem;
      other.lost_bunches = lost_bunches;
      other.notes = notes;
      return other;
    endfunction

    function bit same(core_model other);
      if (next_xfer != other.next_xfer || op_valid != other.op_valid || engines != other.engines) return 0;
      // a commitment to a request that is already behind next_xfer is settled
      if (committed != other.committed && (committed >= next_xfer || other.committed >= next_xfer)) return 0;
      if (op_valid && (op_addr != other.op_addr || op_data != other.op_data)) return 0;
      if (signature != other.signature || r != other.r || cav != other.cav) return 0;
      // a gate that waits for a marked sample holds nothing that the mark does not load
      if ((gate.active || other.gate.active) && gate != other.gate) return 0;
      for (int k = 0; k < BUNCHES; k++) if (bunch[k] != other.bunch[k]) return 0;
      for (int g = 0; g < 4; g++) if (seq[g] != other.seq[g]) return 0;
      return 1;
    endfunction

    // a merged hypothesis stands for both histories
    function void absorb(core_model other);
      if (other.last_perform < last_perform) last_perform = other.last_perform;
      if (other.skips < skips) skips = other.skips;
      if (other.busy < busy) busy = other.busy;
      foreach (other.performed[k]) performed.push_back(other.performed[k]);
      foreach (other.reads[k]) reads.push_back(other.reads[k]);
    endfunction

    // the next request becomes the pending one
    function void move_to(input int x);
      next_xfer = x;
      skips = 0;
      busy = 0;
      reads.delete();
    endfunction

    function logic [3:0] fetch_state(input int g);
      if (seq[g].fetch != 0) return 4'(seq[g].fetch);
      if (!seq[g].ready) return 0;
      return (seq[g].length == 0) ? 4'd8 : 4'd7;
    endfunction

    function void clear_state();
      r = '0;
      gate = '0;
      for (int k = 0; k < BUNCHES; k++) bunch[k] = '0;
      for (int g = 0; g < 4; g++) seq[g] = '0;
      cav = '0;
      for (int e = 0; e < engines; e++) cav.last[e] = 2'(e * span() + span() - 1);
    endfunction

    // tables

    function void set_table(input int table_id, input int row, input logic [31:0] value);
      logic [31:0] old;
      case (table_id)
        0: begin old = gate_table[row]; gate_table[row] = value; gate_known[row] = 1; end
        1: begin old = offset_table[row]; offset_table[row] = value; offset_known[row] = 1; end
        2: begin old = integ_table[row]; integ_table[row] = value; integ_known[row] = 1; end
        default: begin
          old = bp_table[table_id - 3][row];
          bp_table[table_id - 3][row] = value;
          bp_known[table_id - 3][row] = 1;
        end
      endcase
      signature = signature ^ mix64({8'(table_id), 12'(row), 12'd0, old})
                            ^ mix64({8'(table_id), 12'(row), 12'd0, value});
    endfunction

    function int span();
      return 4 / engines;
    endfunction

    function void note_problem(input string text);
      if (problem == "") problem = $sformatf("cycle %0d: %s", cycle, text);
    endfunction

    // register and table view seen by the bus in this cycle
    function logic [31:0] read(input logic [15:0] addr, input logic [7:0] pulse);
      int row, g;
      if (addr < 16'h0060) begin
        case (addr[6:2])
          0: return ID_VALUE;
          1: return 32'(r.beam_ctrl);
          2: return 32'(r.mag_threshold);
          3: return 32'(r.ref_group);
          4: return 32'(r.gain_p);
          5: return 32'(r.gain_i);
          6: return 32'(r.gain_c);
          7: return r.harmonic;
          8: return r.common;
          9: return {r.common[31:16], r.term};
          10: return 32'(r.last_bunch);
          12, 13, 14, 15: return r.cavity[addr[3:2]];
          16, 17, 18, 19: return 32'(seq[addr[3:2]].ctrl);
          20, 21, 22, 23: return seq_status(addr[3:2], pulse);
          default: return 0;
        endcase
      end
      row = addr[9:2];
      if (addr < 16'h0800) return gate_table[row];
      if (addr < 16'h0C00) return offset_table[row];
      if (addr < 16'h1000) return integ_table[row];
      g = (addr - 16'h1000) >> 11;
      return bp_table[g][addr[10:2]];
    endfunction

    function logic [31:0] seq_status(input int g, input logic [7:0] pulse);
      logic waiting;
      logic [2:0] line;
      line = seq[g].words[3][28:26];
      waiting = seq[g].running && seq[g].length == 0 && seq[g].ready && seq[g].words[3][25:0] != 0
                && seq[g].words[3][29] && !(pulse[line] || seq[g].seen[line]);
      return {8'd0, seq[g].seen, 6'd0, waiting, seq[g].running, 1'b0, seq[g].index};
    endfunction

    // whether the bus may use the table port in this cycle: 0 busy, 1 free, 2 either
    function int port_state(input logic [15:0] addr, input bit write);
      int g, age;
      logic [7:0] row;
      if (addr >= 16'h1000) begin
        g = (addr - 16'h1000) >> 11;
        return (seq[g].fetch >= 1 && seq[g].fetch <= 4) ? 0 : 1;
      end
      row = addr[9:2];
      if (addr >= 16'h0C00) begin
        for (int k = 0; k < BUNCHES; k++) begin
          if (!bunch[k].valid) continue;
          age = int'(cycle - bunch[k].t1) + 1;
          if (write && age == 3 && bunch[k].slot == row) return 0;
          // a write-back takes the port first, also from a write to its own slot
          if (age == 16 && !bunch[k].empty && !bunch[k].drop) return 0;
        end
        return 1;
      end
      // a port 1 read of a window or an offset may come in cycle 2 or 3 of the sample, so a write to
      // that row in either cycle may be held or not
      if (write && addr >= 16'h0400) begin
        foreach (row_reads[k])
          if (row_reads[k].offset == (addr >= 16'h0800) && row_reads[k].row == row
              && cycle - row_reads[k].cycle <= 2) return 2;
      end
      return 1;
    endfunction

    function logic [3:0] running();
      logic [3:0] value;
      for (int g = 0; g < 4; g++) value[g] = seq[g].running;
      return value;
    endfunction

    // first cycle of a core reset: the table writes of the cycle before it still reach the macros
    function void enter_reset(input logic [63:0] next_cycle);
      for (int k = 0; k < BUNCHES; k++)
        if (bunch[k].valid && int'(cycle - bunch[k].t1) + 1 == 16 && !bunch[k].empty && !bunch[k].drop
            && !(op_valid && op_addr >= 16'h0C00 && op_addr < 16'h1000 && op_addr[9:2] == bunch[k].slot))
          set_table(2, bunch[k].slot, bunch[k].integrator);
      write_table();
      alt_valid = 1;
      for (int g = 0; g < 4; g++) begin
        alt_amp[g] = r.prev_amp[g];
        alt_phase[g] = combine(r.prev_phase[g], r.prev_term, r.harmonic[8*g+:8], r.common[31:16]);
        alt_tx_valid[g] = r.prev_running[g];
      end
      clear_state();
      cycle = next_cycle;
      op_valid = 0;
    endfunction

    function void hold_reset(input logic [63:0] next_cycle);
      alt_valid = 0;
      clear_state();
      cycle = next_cycle;
      op_valid = 0;
    endfunction

    function void read_window(inout gate_t gn, input logic [7:0] row);
      gn.window_pending = 1;
      gn.window_row = row;
      gn.window_due = cycle + 2;
      row_reads.push_back('{cycle: cycle, offset: 1'b0, row: row});
    endfunction

    function void write_table();
      if (!op_valid || op_addr < 16'h0400) return;
      if (op_addr < 16'h0800) set_table(0, op_addr[9:2], op_data);
      else if (op_addr < 16'h0C00) set_table(1, op_addr[9:2], op_data);
      else if (op_addr < 16'h1000) set_table(2, op_addr[9:2], op_data);
      else set_table(3 + ((op_addr - 16'h1000) >> 11), op_addr[10:2], op_data);
    endfunction

    // one core cycle: the state of this cycle and its inputs give the next
    function void eval(input sample_t sr, input logic [7:0] pulse);
      regs_t       rn;
      gate_t       gn;
      bunch_t      bn[BUNCHES];
      seq_t        sn[4];
      cav_t        cn;
      bunch_t      b;
      loop_t       lp;
      polar_t      pol;
      int          age, free_slot, pick, g;
      logic        wb_valid, op_integ, opening;
      logic [7:0]  wb_slot, op_row;
      logic [31:0] wb_value;
      logic [15:0] x, y;

      alt_valid = 0;
      while (row_reads.size() > 0 && cycle - row_reads[0].cycle > 2) void'(row_reads.pop_front());
      rn = r;
      gn = gate;
      bn = bunch;
      sn = seq;
      cn = cav;
      op_integ = op_valid && op_addr >= 16'h0C00 && op_addr < 16'h1000;
      op_row = op_addr[9:2];

      // output flops
      for (int k = 0; k < 4; k++) begin
        rn.tx_amp[k] = r.prev_amp[k];
        rn.tx_phase[k] = combine(r.prev_phase[k], r.prev_term, r.harmonic[8*k+:8], r.common[31:16]);
        rn.tx_valid[k] = r.prev_running[k];
        rn.tx_prog[k] = r.prev_phase[k];
        rn.tx_hc[k] = combine(16'd0, 16'd0, r.harmonic[8*k+:8], r.common[31:16]);
        rn.prev_amp[k] = seq[k].acc_amp[43:28];
        rn.prev_phase[k] = seq[k].acc_phase[43:28];
        rn.prev_running[k] = seq[k].running;
      end
      rn.prev_term = r.term;

      // bunches in flight
      wb_valid = 0;
      wb_slot = 0;
      wb_value = 0;
      for (int k = 0; k < BUNCHES; k++) begin
        if (!bunch[k].valid) continue;
        b = bunch[k];
        age = int'(cycle - b.t1) + 1;
        if (op_integ && op_row == b.slot && age >= 3 && age <= 16) b.drop = 1;
        case (age)
          12: begin
            b.error = phase_error(b.phase, r.cavity[r.ref_group][15:0], b.offset);
            b.empty = b.magnitude < {2'b00, r.mag_threshold};
            rn.last_bunch = {b.empty, b.slot, b.phase};
          end
          13: begin
            b.gain_p = r.gain_p;
            b.gain_i = r.gain_i;
            b.gain_c = r.gain_c;
          end
          15: if (!b.empty) begin
            if (!integ_known[b.slot]) note_problem($sformatf("integrator %0d used before written", b.slot));
            lp = loop_update(b.gain_p, b.gain_i, b.gain_c, b.error, integ_table[b.slot], 32'd0);
            b.integrator = lp.integrator;
            rn.term = lp.term;
            notes.push_back('{t1: b.t1, slot: b.slot, empty: 1'b0, term: lp.term, term_before: r.term,
                              phase: b.phase, error: b.error, offset: b.offset,
                              reference: b.phase - b.offset - b.error});
          end else begin
            notes.push_back('{t1: b.t1, slot: b.slot, empty: 1'b1, term: r.term, term_before: r.term,
                              phase: b.phase, error: b.error, offset: b.offset,
                              reference: b.phase - b.offset - b.error});
          end
          16: if (!b.empty) begin
            lp = loop_update(b.gain_p, b.gain_i, b.gain_c, b.error, 32'd0, r.common);
            rn.common = lp.common;
            if (!b.drop) begin
              wb_valid = 1;
              wb_slot = b.slot;
              wb_value = b.integrator;
            end
          end
          default: ;
        endcase
        if (age >= 16) b.valid = 0;
        bn[k] = b;
      end

      // beam gate
      if (sr.valid) begin
        x = sr.i[15:0];
        y = sr.q[15:0];
        if (sr.mark[0]) begin
          logic [8:0] control;
          // the gate takes BEAM_CTRL in cycle 2, with a write performed in the sample's own cycle
          control = (op_valid && op_addr == 16'h0004) ? op_data[8:0] : r.beam_ctrl;
          if (gate.open) lost_bunches++;
          gn.count = 0;
          gn.slot = 0;
          gn.open = 0;
          gn.active = control[8];
          gn.last_slot = control[7:0];
          if (gn.active) read_window(gn, 8'd0);
        end else begin
          gn.count = (gate.count == 16'hffff) ? 16'hffff : gate.count + 16'd1;
          if (sr.restart) begin
            if (gate.open) lost_bunches++;
            gn.active = 0;
            gn.open = 0;
          end else if (gate.active) begin
            opening = !gate.open && !gate.window_pending && gn.count == gate.first;
            if (opening) begin
              gn.open = 1;
              gn.sum_i = widen(x);
              gn.sum_q = widen(y);
              gn.offset_pending = 1;
              gn.offset_row = gate.slot;
              gn.offset_due = cycle + 2;
              row_reads.push_back('{cycle: cycle, offset: 1'b1, row: gate.slot});
            end else if (gate.open) begin
              gn.sum_i = gate.sum_i + widen(x);
              gn.sum_q = gate.sum_q + widen(y);
            end
            if ((opening || gate.open) && gn.count == gate.last) begin
              free_slot = -1;
              for (int k = 0; k < BUNCHES; k++) if (!bn[k].valid && free_slot < 0) free_slot = k;
              if (free_slot < 0) note_problem("more bunches in flight than the model holds");
              else begin
                pol = cordic(gn.sum_i, gn.sum_q);
                bn[free_slot] = '0;
                bn[free_slot].valid = 1;
                bn[free_slot].t1 = cycle;
                bn[free_slot].slot = gate.slot;
                bn[free_slot].phase = pol.phase;
                bn[free_slot].magnitude = pol.magnitude;
                bn[free_slot].offset = gn.offset;
              end
              gn.open = 0;
              gn.slot = gate.slot + 8'd1;
              if (gate.slot == gate.last_slot) gn.active = 0;
              else read_window(gn, gate.slot + 8'd1);
            end
          end
        end
      end

      // cavity engines
      for (int e = 0; e < engines; e++) begin
        cav_entry_t entry;
        entry = '0;
        pick = -1;
        for (int k = 1; k <= span(); k++) begin
          g = e * span() + (int'(cav.last[e]) - e * span() + k) % span();
          if (pick < 0 && cav.held[g]) pick = g;
        end
        if (pick >= 0) begin
          logic [25:0] amp;
          pol = cordic(cav.held_i[pick], cav.held_q[pick]);
          amp = pol.magnitude >> ((engines == 1) ? 2 : (engines == 2) ? 1 : 0);
          entry.valid = 1;
          entry.group = 2'(pick);
          entry.result = {(amp > 26'd65535) ? 16'hffff : amp[15:0], pol.phase};
          cn.held[pick] = 0;
          cn.last[e] = 2'(pick);
        end
        if (cav.valid[e][CAV_DELAY-1]) rn.cavity[cav.group[e][CAV_DELAY-1]] = cav.result[e][CAV_DELAY-1];
        for (int k = CAV_DELAY - 1; k > 0; k--) begin
          cn.valid[e][k] = cav.valid[e][k-1];
          cn.group[e][k] = cav.group[e][k-1];
          cn.result[e][k] = cav.result[e][k-1];
        end
        cn.valid[e][0] = entry.valid;
        cn.group[e][0] = entry.group;
        cn.result[e][0] = entry.result;
      end
      for (int k = 0; k < 4; k++) begin
        if (cav.pend[k]) begin
          if (cn.held[k]) note_problem($sformatf("cavity sum of group %0d overwritten", k));
          cn.held[k] = 1;
          cn.held_i[k] = cav.pend_i[k];
          cn.held_q[k] = cav.pend_q[k];
        end
        cn.pend[k] = 0;
      end
      if (sr.valid) begin
        for (int k = 0; k < 4; k++) begin
          logic [23:0] sum_i, sum_q;
          logic [2:0] count;
          // a marked sample starts a new sum and drops the unfinished one
          if (sr.restart || sr.mark[k+1] || cav.count[k] == 0) begin
            sum_i = widen(sr.i[16*(k+1)+:16]);
            sum_q = widen(sr.q[16*(k+1)+:16]);
            count = 1;
          end else begin
            sum_i = cav.acc_i[k] + widen(sr.i[16*(k+1)+:16]);
            sum_q = cav.acc_q[k] + widen(sr.q[16*(k+1)+:16]);
            count = cav.count[k] + 3'd1;
          end
          if (count == 3'(span())) begin
            cn.pend[k] = 1;
            cn.pend_i[k] = sum_i;
            cn.pend_q[k] = sum_q;
            count = 0;
          end
          cn.count[k] = count;
          cn.acc_i[k] = sum_i;
          cn.acc_q[k] = sum_q;
        end
      end

      // sequencers
      for (int k = 0; k < 4; k++) begin
        seq_t q, m;
        logic started;
        logic [7:0] release_mask;
        logic [25:0] duration, length, position;
        logic [2:0] line;
        q = seq[k];
        m = q;
        started = 0;
        release_mask = 0;
        if (q.running && q.length == 0 && q.ready) begin
          duration = q.words[3][25:0];
          line = q.words[3][28:26];
          if (duration == 0) begin
            m.running = 0;
            m.ready = 0;
          end else if (!(q.words[3][29] && !(pulse[line] || q.seen[line]))) begin
            started = 1;
            if (q.words[3][29] && pulse[line] && !q.seen[line]) release_mask[line] = 1;
            m.length = segment_length(duration);
            m.position = 0;
            m.target_amp = q.words[0][15:0];
            m.target_phase = q.words[0][31:16];
            m.inc_amp = segment_increment(q.words[1], q.words[3][31:30]);
            m.inc_phase = segment_increment(q.words[2], q.words[3][31:30]);
            m.index = q.fetch_index;
            m.fetch_index = q.fetch_index + 7'd1;
            m.ready = 0;
          end
        end
        if (q.fetch != 0) begin
          if (q.fetch <= 4) begin
            if (!bp_known[k][{q.fetch_index, 2'(q.fetch - 1)}])
              note_problem($sformatf("breakpoint %0d of group %0d used before written", q.fetch_index, k));
            m.words[q.fetch - 1] = bp_table[k][{q.fetch_index, 2'(q.fetch - 1)}];
          end
          // each word is taken from the table in its read cycle, but reaches the word registers two
          // cycles later through the port 0 capture register, so ready comes six cycles after the first read
          if (q.fetch == 6) begin
            m.ready = 1;
            m.fetch = 0;
          end else m.fetch = q.fetch + 3'd1;
        end
        if (started) m.fetch = 1;
        if (m.length != 0) begin
          if (m.position + 1 == m.length) begin
            m.acc_amp = {m.target_amp, 28'd0};
            m.acc_phase = {m.target_phase, 28'd0};
            m.length = 0;
            m.position = 0;
          end else begin
            m.acc_amp = q.acc_amp + m.inc_amp;
            m.acc_phase = q.acc_phase + m.inc_phase;
            m.position = m.position + 1;
          end
        end
        m.seen = started ? (pulse & ~release_mask) : (q.seen | pulse);
        sn[k] = m;
      end

      // bus write performed in this cycle
      if (op_valid) begin
        if (op_addr < 16'h0060) begin
          case (op_addr[6:2])
            1: rn.beam_ctrl = op_data[8:0];
            2: rn.mag_threshold = op_data[23:0];
            3: rn.ref_group = op_data[1:0];
            4: rn.gain_p = op_data[15:0];
            5: rn.gain_i = op_data[15:0];
            6: rn.gain_c = op_data[15:0];
            7: rn.harmonic = op_data;
            8: rn.common = op_data;
            16, 17, 18, 19: begin
              // the write decides the next cycle alone: no step, no segment start of the old program
              g = op_addr[3:2];
              sn[g] = seq[g];
              sn[g].ctrl = {op_data[8], 1'b0, op_data[6:0]};
              sn[g].length = 0;
              sn[g].position = 0;
              sn[g].ready = 0;
              if (op_data[8]) begin
                sn[g].running = 1;
                sn[g].fetch = 1;
                sn[g].fetch_index = op_data[6:0];
                sn[g].seen = 0;
              end else begin
                sn[g].running = 0;
                sn[g].fetch = 0;
                sn[g].seen = seq[g].seen | pulse;
              end
            end
            default: ;
          endcase
        end
      end
      if (wb_valid) set_table(2, wb_slot, wb_value);
      write_table();

      // port 1 reads of windows and offsets see the writes performed up to the cycle after the sample's
      if (gn.window_pending && gn.window_due == cycle + 1) begin
        if (!gate_known[gn.window_row]) note_problem($sformatf("gate window %0d used before written", gn.window_row));
        gn.window_pending = 0;
        gn.first = gate_table[gn.window_row][15:0];
        gn.last = gate_table[gn.window_row][31:16];
      end
      if (gn.offset_pending && gn.offset_due == cycle + 1) begin
        if (!offset_known[gn.offset_row]) note_problem($sformatf("offset %0d used before written", gn.offset_row));
        gn.offset_pending = 0;
        gn.offset = offset_table[gn.offset_row][15:0];
        for (int k = 0; k < BUNCHES; k++)
          if (bn[k].valid && bn[k].slot == gn.offset_row && bn[k].t1 + 1 >= cycle) bn[k].offset = gn.offset;
      end

      r = rn;
      gate = gn;
      bunch = bn;
      seq = sn;
      cav = cn;
      cycle = cycle + 1;
      op_valid = 0;
    endfunction
  endclass

endpackage
