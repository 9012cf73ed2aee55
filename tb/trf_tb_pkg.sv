// Reference model, host model and checks of the fetcher testbench
package trf_tb_pkg;

  localparam int QPS_PER_SLICE = 128;
  localparam int MAX_SLICES = 8;
  localparam int MAX_QPS = 1024;
  localparam int NUM_TAGS = 256;
  localparam int SLOTS_PER_SLICE = 256;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED,
    AHB_TIMEOUT
  } ahb_result_t;

  // time of the latest fabric_clk rising edge, set by the clock generator
  realtime fabric_rise_ns = -1.0;

  // failure report
  int unsigned failures;
  int unsigned failure_limit = 25;
  longint current_cycle;

  function automatic void fail(string check, string message);
    failures++;
    if (failures <= failure_limit) begin
      $display("BENCH FAIL %0.3f ns (cycle %0d) %s: %s", $realtime, current_cycle, check, message);
    end
  endfunction

  // host memory contents
  function automatic logic [7:0] host_byte(logic [63:0] address);
    logic [31:0] product;
    product = address[31:0] * 32'h9E37_79B1;
    return product[31:24] ^ address[39:32] ^ address[47:40] ^ address[55:48] ^ address[63:56];
  endfunction

  function automatic logic [511:0] window_bytes(logic [63:0] window_address);
    logic [511:0] data;
    logic [63:0] base;
    base = {window_address[63:6], 6'd0};
    for (int i = 0; i < 64; i++) begin
      data[8*i +: 8] = host_byte(base + 64'(i));
    end
    return data;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic int percent(int chance);
    return int'($urandom_range(99)) < chance;
  endfunction

  class desc_rec;
    int qp;
    logic [63:0] address;
    int length;
    int beats;
    int beats_out;
    int windows;
    int windows_released;
    bit window_error[];
    longint window_arrival[];

    function new(int qp, logic [63:0] address, int length);
      this.qp = qp;
      this.address = address;
      this.length = length;
      beats = (length + 63) / 64;
      windows = int'(((address + 64'(length) - 64'd1) >> 6) - (address >> 6)) + 1;
      window_error = new[windows];
      window_arrival = new[windows];
    endfunction
  endclass

  class read_rec;
    desc_rec desc;
    int qp;
    logic [63:0] address;
    int count;
    int tag;
    int windows;
    int first_window;
    int next_window;
    longint due;
    int error_window;
    bit stale;
    int previous_qp;
    int streak_at_grant;
    int beats_waiting_at_grant;
  endclass

  class trf_model;

    // configuration seen by the model
    int num_slices = 8;
    int mrrs_bytes = 512;
    int quota_check[MAX_QPS];
    int quota_register[MAX_QPS];
    int slot_min[MAX_QPS];

    // expected reads and payload, per QP
    read_rec expected_reads[MAX_QPS][$];
    desc_rec payload_queue[MAX_QPS][$];
    int reads_expected;
    int descriptors_total;
    int outstanding[MAX_QPS];
    int outstanding_peak[MAX_QPS];
    longint issued_bytes[MAX_QPS];
    longint unissued_bytes[MAX_QPS];
    longint paid_beats_qp[MAX_QPS];
    longint reads_qp[MAX_QPS];

    // per slice
    int descriptors_open[MAX_SLICES];
    int windows_held[MAX_SLICES];
    int windows_held_peak[MAX_SLICES];
    int windows_held_limit = SLOTS_PER_SLICE + 32;
    longint paid_beats_slice[MAX_SLICES];
    longint reads_slice[MAX_SLICES];
    longint descriptors_accepted_slice[MAX_SLICES];

    // tags as the host sees them
    read_rec tag_owner[NUM_TAGS];
    int tag_last_qp[NUM_TAGS];
    int tags_outstanding;
    int tags_outstanding_peak;

    // host
    read_rec host_pending[$];
    read_rec host_current;
    int host_burst;
    int latency_cycles = 40;
    int jitter_cycles = 8;
    int oldest_first_percent = 75;
    int split_percent = 50;
    int error_first_percent = 0;
    int error_mid_percent = 0;
    bit answer_at_once;
    read_rec fresh_read;
    int fresh_answered;
    int fresh_missed;
    int cpl_streak;
    int watch_qp = -1;
    read_rec watched_reads[$];
    bit hold_all;
    bit hold_qp[MAX_QPS];
    bit hold_later_reads[MAX_QPS];
    bit hold_first_read[MAX_QPS];
    bit filler_qp[MAX_QPS];
    bit beats_limited[MAX_QPS];
    int beats_allowed[MAX_QPS];
    int unused_tag_beats;
    longint stale_from = -1;
    longint stale_to = -1;
    int stale_limit = 0;
    int stale_sent;

    // quarantine after a core reset
    longint release_cycle = -1;
    int quarantine_cycles = 16'hFFFF;

    // register expectations
    int dropped_expected;
    int cpl_errors_expected;
    int desc_dropped_expected;

    // latency and activity
    bit measure_latency;
    bit latency_head_only;
    int latency_worst;
    int latency_worst_run;
    int latency_worst_slice[MAX_SLICES];
    int latency_samples;
    longint last_progress_cycle;
    longint pay_beats_total;
    longint rreq_total;
    longint cpl_beats_total;

    function new();
      reset_registers();
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_last_qp[t] = -1;
      end
    endfunction

    function void reset_registers();
      mrrs_bytes = 512;
      quarantine_cycles = 16'hFFFF;
      dropped_expected = 0;
      cpl_errors_expected = 0;
      desc_dropped_expected = 0;
      for (int q = 0; q < MAX_QPS; q++) begin
        quota_register[q] = 16;
        quota_check[q] = 16;
        slot_min[q] = 0;
      end
    endfunction

    function int slice_of(int qp);
      return qp / QPS_PER_SLICE;
    endfunction

    function bit idle();
      return reads_expected == 0 && descriptors_total == 0 && tags_outstanding == 0;
    endfunction

    function int open_descriptors(int slice);
      return descriptors_open[slice];
    endfunction

    // descriptor port
    function void accept_descriptor(logic [127:0] data, longint cycle);
      logic [63:0] address;
      int length;
      int qp;
      desc_rec desc;
      logic [63:0] cursor;
      logic [63:0] last;
      int window_index;

      address = data[63:0];
      length = int'(data[79:64]);
      qp = int'(data[89:80]);
      last_progress_cycle = cycle;
      if (length == 0 || qp >= QPS_PER_SLICE * num_slices) begin
        desc_dropped_expected++;
        return;
      end

      desc = new(qp, address, length);
      unissued_bytes[qp] += length;
      payload_queue[qp].push_back(desc);
      descriptors_total++;
      descriptors_open[slice_of(qp)]++;
      descriptors_accepted_slice[slice_of(qp)]++;

      // splitter: cut at every multiple of MRRS
      cursor = address;
      last = address + 64'(length);
      window_index = 0;
      while (cursor < last) begin
        read_rec read;
        logic [63:0] block_end;
        block_end = (cursor / 64'(mrrs_bytes) + 64'd1) * 64'(mrrs_bytes);
        read = new;
        read.desc = desc;
        read.qp = qp;
        read.address = cursor;
        read.count = int'((block_end < last ? block_end : last) - cursor);
        read.windows = int'(((cursor + 64'(read.count) - 64'd1) >> 6) - (cursor >> 6)) + 1;
        read.first_window = int'((cursor >> 6) - (address >> 6));
        read.error_window = -1;
        expected_reads[qp].push_back(read);
        reads_expected++;
        cursor = cursor + 64'(read.count);
      end
    endfunction

    // read request port
    function void accept_read(logic [95:0] data, longint cycle, bit stale);
      logic [63:0] address;
      int count;
      int tag;
      int qp;
      read_rec read;

      address = data[63:0];
      count = int'(data[73:64]);
      tag = int'(data[81:74]);
      qp = int'(data[91:82]);
      last_progress_cycle = cycle;

      if (stale) begin
        read = new;
        read.qp = qp;
        read.address = address;
        read.count = count == 0 ? 1 : count;
        read.windows = int'(((address + 64'(read.count) - 64'd1) >> 6) - (address >> 6)) + 1;
        read.tag = tag;
        read.stale = 1;
        read.error_window = -1;
        read.due = cycle + latency_cycles;
        host_pending.push_back(read);
        return;
      end

      rreq_total++;
      if (data[95:92] != 0) begin
        fail("rreq", $sformatf("reserved bits 0x%0h", data[95:92]));
      end
      if (tag_owner[tag] != null) begin
        fail("tag pool", $sformatf("tag %0d granted again while its read (QP %0d, 0x%0h) is open",
                                   tag, tag_owner[tag].qp, tag_owner[tag].address));
      end

      if (release_cycle >= 0 && cycle - release_cycle < longint'(quarantine_cycles)) begin
        fail("quarantine", $sformatf("tag %0d granted %0d cycles after core reset, quarantine %0d",
                                     tag, cycle - release_cycle, quarantine_cycles));
      end
      if (qp >= QPS_PER_SLICE * num_slices || expected_reads[qp].size() == 0) begin
        fail("splitter", $sformatf("unexpected read QP %0d address 0x%0h count %0d", qp, address, count));
        return;
      end

      read = expected_reads[qp].pop_front();
      reads_expected--;
      unissued_bytes[qp] -= read.count;
      if (read.address != address || read.count != count) begin
        fail("splitter", $sformatf("QP %0d read 0x%0h+%0d, expected 0x%0h+%0d (MRRS %0d)",
                                   qp, address, count, read.address, read.count, mrrs_bytes));
      end

      // A read counts as open here until its last beat leaves the host, which is sooner than the
      // slice returns its tag, so this count never exceeds the slice's own.
      if (outstanding[qp] >= quota_check[qp]) begin
        fail("tag quota", $sformatf("QP %0d has %0d reads open, quota %0d", qp, outstanding[qp] + 1,
                                    quota_check[qp]));
      end

      read.tag = tag;
      read.previous_qp = tag_last_qp[tag];
      read.streak_at_grant = cpl_streak;
      read.beats_waiting_at_grant = 0;
      foreach (host_pending[i]) begin
        if (!host_pending[i].stale) begin
          read.beats_waiting_at_grant += host_pending[i].windows - host_pending[i].next_window;
        end
      end
      if (qp == watch_qp) begin
        watched_reads.push_back(read);
      end
      tag_last_qp[tag] = qp;
      read.due = cycle + latency_cycles + (jitter_cycles > 0 ? $urandom_range(jitter_cycles) : 0);
      if (percent(error_first_percent)) begin
        read.error_window = 0;
      end else if (read.windows > 1 && percent(error_mid_percent)) begin
        read.error_window = 1 + $urandom_range(read.windows - 2);
      end

      tag_owner[tag] = read;
      tags_outstanding++;
      if (tags_outstanding > tags_outstanding_peak) begin
        tags_outstanding_peak = tags_outstanding;
      end
      outstanding[qp]++;
      if (outstanding[qp] > outstanding_peak[qp]) begin
        outstanding_peak[qp] = outstanding[qp];
      end
      issued_bytes[qp] += count;
      reads_slice[slice_of(qp)]++;
      reads_qp[qp]++;
      windows_held[slice_of(qp)] += read.windows;
      if (windows_held[slice_of(qp)] > windows_held_peak[slice_of(qp)]) begin
        windows_held_peak[slice_of(qp)] = windows_held[slice_of(qp)];
      end
      if (windows_held[slice_of(qp)] > windows_held_limit) begin
        fail("slot reservation", $sformatf("slice %0d holds %0d windows, limit %0d", slice_of(qp),
                                           windows_held[slice_of(qp)], windows_held_limit));
      end
      host_pending.push_back(read);

      // answered in the next cycle, ahead of any burst in progress
      if (answer_at_once) begin
        read.due = cycle;
        if (fresh_read != null) begin
          fresh_missed++;
        end
        fresh_read = read;
      end
    endfunction

    // completion port
    function bit read_eligible(read_rec read, longint cycle);
      if (read.stale) begin
        return cycle >= stale_from && cycle < stale_to && stale_sent < stale_limit;
      end

      // a QP under hold_later_reads has only the first read of each descriptor answered, one
      // under hold_first_read all but the first, and one under beats_limited only as many beats
      // as beats_allowed still counts
      return read.due <= cycle && !hold_all && !hold_qp[read.qp]
             && !(hold_later_reads[read.qp] && read.first_window != 0)
             && !(hold_first_read[read.qp] && read.first_window == 0)
             && !(beats_limited[read.qp] && beats_allowed[read.qp] == 0);
    endfunction

    // the host sends at most this many more beats of the QP, over all its reads
    function void allow_beats(int qp, int beats);
      beats_limited[qp] = 1'b1;
      beats_allowed[qp] = beats;
    endfunction

    // an eligible read of a QP that is not a filler
    function bit urgent_read(longint cycle);
      foreach (host_pending[i]) begin
        if (!filler_qp[host_pending[i].qp] && read_eligible(host_pending[i], cycle)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void finish_read(read_rec read, longint cycle);
      int index[$];
      index = host_pending.find_first_index(r) with (r == read);
      if (index.size() != 0) begin
        host_pending.delete(index[0]);
      end
      if (host_current == read) begin
        host_current = null;
      end
      if (read.stale) begin
        return;
      end
      tag_owner[read.tag] = null;
      tags_outstanding--;
      outstanding[read.qp]--;
    endfunction

    function void drop_stale();
      for (int i = host_pending.size() - 1; i >= 0; i--) begin
        if (host_pending[i].stale) begin
          host_pending.delete(i);
        end
      end
      if (host_current != null) begin
        if (host_current.stale) begin
          host_current = null;
        end
      end
    endfunction

    function void host_beat(longint cycle, output bit valid, output logic [31:0] header,
                            output logic [511:0] data);
      if (fresh_read != null) begin
        if (read_eligible(fresh_read, cycle) && fresh_read.next_window == 0) begin
          host_current = fresh_read;
          host_burst = 1;
          fresh_answered++;
        end else begin
          fresh_missed++;
        end
        fresh_read = null;
      end
      host_select(cycle, valid, header, data);
      cpl_streak = valid ? cpl_streak + 1 : 0;
    endfunction

    function void host_select(longint cycle, output bit valid, output logic [31:0] header,
                              output logic [511:0] data);
      read_rec read;
      int window;
      logic [63:0] window_address;
      logic [511:0] garbage;

      valid = 0;
      header = '0;
      data = '0;
      if (stale_to >= 0 && cycle >= stale_to) begin
        drop_stale();
        stale_to = -1;
      end

      // a filler QP's read gives way at any beat to another eligible read
      if (host_current != null) begin
        if (!read_eligible(host_current, cycle)
            || (filler_qp[host_current.qp] && urgent_read(cycle))) begin
          host_current = null;
        end
      end
      if (host_current == null || host_burst == 0) begin
        read_rec eligible[$];
        read_rec fillers[$];
        host_current = null;
        foreach (host_pending[i]) begin
          if (read_eligible(host_pending[i], cycle)) begin
            if (filler_qp[host_pending[i].qp]) begin
              fillers.push_back(host_pending[i]);
            end else begin
              eligible.push_back(host_pending[i]);
            end
          end
        end
        if (eligible.size() == 0) begin
          eligible = fillers;
        end
        if (eligible.size() == 0) begin
          if (unused_tag_beats > 0) begin
            unused_beat(cycle, valid, header, data);
          end
          return;
        end
        host_current = percent(oldest_first_percent) ? eligible[0]
                     : eligible[$urandom_range(eligible.size() - 1)];
        host_burst = host_current.windows - host_current.next_window;
        if (percent(split_percent) && host_burst > 1) begin
          host_burst = 1 + $urandom_range(host_burst - 1);
        end
      end

      read = host_current;
      window = read.next_window;
      window_address = (read.address >> 6) + 64'(window);
      window_address = window_address << 6;
      valid = 1;
      header = {23'd0, 1'b0, 8'(read.tag)};
      cpl_beats_total++;
      last_progress_cycle = cycle;
      if (!read.stale) begin
        read.desc.window_arrival[read.first_window + window] = cycle + 1;
        if (beats_limited[read.qp]) begin
          beats_allowed[read.qp]--;
        end
      end

      if (read.stale) begin
        data = random_beat();
        stale_sent++;
        dropped_expected++;
        read.next_window++;
        host_burst--;
        if (read.next_window == read.windows) begin
          finish_read(read, cycle);
        end
        return;
      end

      if (window == read.error_window) begin
        header[8] = 1'b1;
        data = random_beat();
        cpl_errors_expected++;
        for (int w = window; w < read.windows; w++) begin
          read.desc.window_error[read.first_window + w] = 1;
        end
        finish_read(read, cycle);
        return;
      end

      // lanes outside the read carry other data, so a lane taken by mistake shows
      data = window_bytes(window_address);
      garbage = ~data;
      for (int lane = 0; lane < 64; lane++) begin
        logic [63:0] byte_address;
        byte_address = window_address + 64'(lane);
        if (byte_address < read.address || byte_address >= read.address + 64'(read.count)) begin
          data[8*lane +: 8] = garbage[8*lane +: 8];
        end
      end
      read.next_window++;
      host_burst--;
      if (read.next_window == read.windows) begin
        finish_read(read, cycle);
      end
    endfunction

    // a beat for a tag that the host has not seen in use
    function void unused_beat(longint cycle, output bit valid, output logic [31:0] header,
                              output logic [511:0] data);
      int tag;
      valid = 0;
      header = '0;
      data = '0;
      tag = $urandom_range(NUM_TAGS - 1);
      for (int i = 0; i < NUM_TAGS; i++) begin
        if (tag_owner[(tag + i) % NUM_TAGS] == null) begin
          valid = 1;
          header = {24'd0, 8'((tag + i) % NUM_TAGS)};
          data = random_beat();
          unused_tag_beats--;
          dropped_expected++;

          // an error beat counts in CPL_ERRORS even when it is dropped
          if (percent(30)) begin
            header[8] = 1'b1;
            cpl_errors_expected++;
          end
          return;
        end
      end
    endfunction

    // payload port
    function void accept_payload(int qp, logic [511:0] data, bit sop, bit eop, int bytes, bit err,
                                 longint cycle);
      desc_rec desc;
      int beat;
      int expected_bytes;
      int first_byte;
      int first_window;
      int last_window;
      bit needs_err;
      int released;

      last_progress_cycle = cycle;
      pay_beats_total++;
      if (qp >= QPS_PER_SLICE * num_slices || payload_queue[qp].size() == 0) begin
        fail("payload", $sformatf("beat for QP %0d with no descriptor open", qp));
        return;
      end
      desc = payload_queue[qp][0];
      beat = desc.beats_out;
      expected_bytes = desc.length - 64 * beat;
      if (expected_bytes > 64) begin
        expected_bytes = 64;
      end
      paid_beats_slice[slice_of(qp)]++;
      paid_beats_qp[qp]++;

      if (sop != (beat == 0) || eop != (beat == desc.beats - 1) || bytes != expected_bytes) begin
        fail("payload", $sformatf("QP %0d beat %0d of %0d: sop %0b eop %0b bytes %0d, expected %0b %0b %0d",
                                  qp, beat, desc.beats, sop, eop, bytes, beat == 0,
                                  beat == desc.beats - 1, expected_bytes));
      end

      // windows that the beat's bytes came from
      first_byte = 64 * beat;
      first_window = int'(((desc.address + 64'(first_byte)) >> 6) - (desc.address >> 6));
      last_window = int'(((desc.address + 64'(first_byte + expected_bytes - 1)) >> 6) - (desc.address >> 6));
      needs_err = 0;
      for (int w = first_window; w <= last_window; w++) begin
        needs_err |= desc.window_error[w];
      end

      // pay_err marks exactly the beats with a byte of a window that its read's error ended
      if (needs_err && !err) begin
        fail("payload", $sformatf("QP %0d beat %0d holds bytes of a failed read without pay_err", qp, beat));
      end else if (err && !needs_err) begin
        fail("payload", $sformatf("QP %0d beat %0d has pay_err but every byte arrived", qp, beat));
      end else if (!err) begin
        for (int k = 0; k < expected_bytes; k++) begin
          logic [7:0] expected;
          expected = host_byte(desc.address + 64'(first_byte + k));
          if (data[8*k +: 8] != expected) begin
            fail("payload", $sformatf("QP %0d address 0x%0h beat %0d byte %0d is 0x%0h, expected 0x%0h",
                                      qp, desc.address, beat, k, data[8*k +: 8], expected));
            break;
          end
        end
      end

      // slots whose bytes have all left
      released = eop ? desc.windows : int'(((desc.address + 64'(first_byte + expected_bytes)) >> 6)
                                           - (desc.address >> 6));
      windows_held[slice_of(qp)] -= released - desc.windows_released;
      desc.windows_released = released;

      if (measure_latency && (sop || !latency_head_only)) begin
        int latency;
        longint completed;
        completed = 0;
        for (int w = first_window; w <= last_window; w++) begin
          if (desc.window_arrival[w] > completed) begin
            completed = desc.window_arrival[w];
          end
        end
        latency = int'(cycle - completed);
        latency_samples++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency > latency_worst_run) begin
          latency_worst_run = latency;
        end
        if (latency > latency_worst_slice[slice_of(qp)]) begin
          latency_worst_slice[slice_of(qp)] = latency;
        end
      end

      desc.beats_out++;
      if (desc.beats_out == desc.beats) begin
        void'(payload_queue[qp].pop_front());
        descriptors_total--;
        descriptors_open[slice_of(qp)]--;
      end
    endfunction

    // a core reset loses every open descriptor and read
    function void core_reset(longint cycle);
      for (int q = 0; q < MAX_QPS; q++) begin
        expected_reads[q].delete();
        payload_queue[q].delete();
        outstanding[q] = 0;
        unissued_bytes[q] = 0;
      end
      for (int s = 0; s < MAX_SLICES; s++) begin
        descriptors_open[s] = 0;
        windows_held[s] = 0;
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_owner[t] = null;
      end
      tags_outstanding = 0;
      reads_expected = 0;
      descriptors_total = 0;
      foreach (host_pending[i]) begin
        host_pending[i].stale = 1;
      end
      host_current = null;
      fresh_read = null;
      stale_from = -1;
      stale_to = -1;
      stale_sent = 0;
      stale_limit = 0;
      unused_tag_beats = 0;
      reset_registers();
    endfunction

  endclass

endpackage
