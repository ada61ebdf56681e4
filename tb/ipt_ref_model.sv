// Tile reference model
package ipt_ref_model;

  localparam int NUM_PORTS = 4;
  localparam int NUM_VC = 8;
  localparam int NUM_CAND = 12;
  localparam int PRIVATE_CREDITS = 3;
  localparam int SHARED_CREDITS_MAX = 104;
  localparam int HQ_DEPTH = 56;
  localparam int XB_CREDITS = 16;
  localparam int FBK_CREDITS = 4;
  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;

  // Route-table entry fields
  function automatic bit cand_valid(bit [127:0] entry, int k);
    return entry[10 * k + 9];
  endfunction

  function automatic int cand_port(bit [127:0] entry, int k);
    return int'(entry[10 * k + 3 +: 6]);
  endfunction

  function automatic int cand_weight(bit [127:0] entry, int k);
    return int'(entry[10 * k +: 3]);
  endfunction

  function automatic bit cand_allowed(bit [127:0] entry, int k, bit mark);
    return cand_valid(entry, k) && (k < 4 || !mark);
  endfunction

  function automatic bit [127:0] set_cand(bit [127:0] entry, int k, int port, int weight, bit valid = 1'b1);
    bit [127:0] result = entry;
    result[10 * k + 9] = valid;
    result[10 * k + 3 +: 6] = port[5:0];
    result[10 * k +: 3] = weight[2:0];
    return result;
  endfunction

  function automatic bit has_allowed(bit [127:0] entry, bit mark);
    for (int k = 0; k < NUM_CAND; k++)
      if (cand_allowed(entry, k, mark))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int lowest_allowed(bit [127:0] entry, bit mark);
    for (int k = 0; k < NUM_CAND; k++)
      if (cand_allowed(entry, k, mark))
        return k;
    return -1;
  endfunction

  // Flow hash
  function automatic bit [7:0] flow_hash(bit [47:0] fields, bit [7:0] seed);
    bit [7:0] crc = 8'h00;
    bit feedback;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[7] ^ fields[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc ^ seed;
  endfunction

  // Candidate scores
  function automatic int cand_score(bit [127:0] entry, int k, bit mark, int level, int bias);
    int free_slots;
    int raw;
    if (!cand_allowed(entry, k, mark))
      return 0;
    free_slots = 7 - level;
    raw = cand_weight(entry, k) * free_slots;
    if (k < 4)
      return raw;
    return (raw * bias) >> 2;
  endfunction

  // Candidates that the weighted choice may return
  function automatic void choice_set(bit [127:0] entry, bit mark, int levels[64], int bias, ref int ks[$]);
    int total = 0;
    ks.delete();
    for (int k = 0; k < NUM_CAND; k++)
      total += cand_score(entry, k, mark, levels[cand_port(entry, k)], bias);
    if (total == 0) begin
      if (lowest_allowed(entry, mark) >= 0)
        ks.push_back(lowest_allowed(entry, mark));
      return;
    end
    for (int k = 0; k < NUM_CAND; k++)
      if (cand_score(entry, k, mark, levels[cand_port(entry, k)], bias) > 0)
        ks.push_back(k);
  endfunction

  // Exact weighted choice for one random value
  function automatic int weighted_pick(bit [127:0] entry, bit mark, int levels[64], int bias, bit [15:0] lfsr);
    int total = 0;
    int prefix = 0;
    longint threshold;
    for (int k = 0; k < NUM_CAND; k++)
      total += cand_score(entry, k, mark, levels[cand_port(entry, k)], bias);
    if (total == 0)
      return lowest_allowed(entry, mark);
    threshold = (longint'(lfsr) * longint'(total)) >>> 16;
    for (int k = 0; k < NUM_CAND; k++) begin
      prefix += cand_score(entry, k, mark, levels[cand_port(entry, k)], bias);
      if (longint'(prefix) > threshold)
        return k;
    end
    return -1;
  endfunction

  function automatic bit [15:0] lfsr_next(bit [15:0] value);
    return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
  endfunction

  // Port of a young packet for one stored port and slot
  function automatic int young_pick(bit [127:0] entry, bit mark, int stored_port, int stored_slot);
    bit slot_allowed = stored_slot < NUM_CAND && cand_allowed(entry, stored_slot, mark);
    if (slot_allowed && cand_port(entry, stored_slot) == stored_port)
      return stored_slot;
    for (int k = 0; k < NUM_CAND; k++)
      if (cand_allowed(entry, k, mark) && cand_port(entry, k) == stored_port)
        return k;
    if (slot_allowed)
      return stored_slot;
    return lowest_allowed(entry, mark);
  endfunction

  // Timed versions of a table entry or of the congestion levels
  class entry_version;
    bit [127:0] data;
    longint from_cycle;
    longint until_cycle;
  endclass

  class level_version;
    int levels[64];
    longint from_cycle;
    longint until_cycle;
  endclass

  // One data or feedback packet as received on a link
  class packet;
    int id;
    int port;
    int vc;
    bit feedback;
    bit [127:0] flits[$];
    longint arrive[$];
    bit pool[$];
    bit closed;
    bit framing_closed;
    int index;
    int flow_index;
    bit mark;
    bit discard;
    int sent;
    bit observed;
    bit resolved;
    longint head_out;
    longint tail_out;
    int dest;
    bit bit9;
    bit young_possible;
    int unstored = -1;
    longint ready_at = FOREVER;
    longint closed_at;
  endclass

  // Flowlet state of one hash index
  class flow_state;
    int hyp_port[$];
    int hyp_slot[$];
    packet writers[$];
  endclass

  class tile_model;
    string name;
    int errors;
    int max_messages = 40;
    int next_id;

    // configuration
    int timeout[NUM_PORTS];
    int prescale[NUM_PORTS];
    int nm_bias[NUM_PORTS];
    bit [7:0] hash_seed[NUM_PORTS];
    bit credit_allowed[NUM_PORTS];

    // route table and congestion
    entry_version table_versions[256][$];
    level_version level_versions[$];

    // link side
    packet open_packet[NUM_PORTS][NUM_VC];
    packet vc_queue[NUM_PORTS][NUM_VC][$];
    packet order[NUM_PORTS][$];
    flow_state flows[NUM_PORTS][256];

    // credits
    int granted_private[NUM_PORTS][NUM_VC];
    int granted_shared[NUM_PORTS];
    int budget_private[NUM_PORTS][NUM_VC];
    int budget_shared[NUM_PORTS];
    longint credits_seen[NUM_PORTS];

    // shared slots freed and not yet returned, by VC, with the initial pool under VC 0
    int shared_pool = SHARED_CREDITS_MAX;
    int shared_waiting[NUM_PORTS][NUM_VC];
    int shared_waiting_peak[NUM_PORTS];
    longint shared_matched[NUM_PORTS];

    // counters
    longint rx_flits[NUM_PORTS];
    longint rx_framing_flits[NUM_PORTS];
    longint rx_packets[NUM_PORTS];
    longint drop_nocredit[NUM_PORTS];
    longint drop_framing[NUM_PORTS];
    longint fbk_heads[NUM_PORTS];
    longint route_drops[NUM_PORTS];
    longint decisions[NUM_PORTS];
    longint hits_min[NUM_PORTS];
    longint hits_max[NUM_PORTS];
    longint tx_flits[NUM_PORTS];
    longint tx_heads[NUM_PORTS];
    longint buffered_flits[NUM_PORTS];
    longint young_checked;
    longint old_checked;
    longint exact_checked;

    function new(string model_name);
      name = model_name;
      for (int p = 0; p < NUM_PORTS; p++) begin
        timeout[p] = 32;
        prescale[p] = 0;
        nm_bias[p] = 4;
        hash_seed[p] = 8'h00;
      end
      for (int i = 0; i < 256; i++) begin
        entry_version version = new();
        version.data = '0;
        version.from_cycle = 0;
        version.until_cycle = FOREVER;
        table_versions[i].push_back(version);
      end
      begin
        level_version levels = new();
        for (int e = 0; e < 64; e++)
          levels.levels[e] = 0;
        levels.from_cycle = 0;
        levels.until_cycle = FOREVER;
        level_versions.push_back(levels);
      end
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_messages)
        $display("MISMATCH %s: %s", name, text);
    endfunction

    // Clear everything that the core reset clears
    function void core_reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          open_packet[p][v] = null;
          vc_queue[p][v].delete();
          granted_private[p][v] = 0;
          budget_private[p][v] = PRIVATE_CREDITS;
          shared_waiting[p][v] = (v == 0) ? shared_pool : 0;
        end
        order[p].delete();
        for (int i = 0; i < 256; i++)
          flows[p][i] = new();
        granted_shared[p] = 0;
        budget_shared[p] = SHARED_CREDITS_MAX;
        credits_seen[p] = 0;
        credit_allowed[p] = 0;
        rx_flits[p] = 0;
        rx_framing_flits[p] = 0;
        rx_packets[p] = 0;
        drop_nocredit[p] = 0;
        drop_framing[p] = 0;
        fbk_heads[p] = 0;
        route_drops[p] = 0;
        decisions[p] = 0;
        hits_min[p] = 0;
        hits_max[p] = 0;
        tx_flits[p] = 0;
        tx_heads[p] = 0;
        buffered_flits[p] = 0;
        timeout[p] = 32;
        prescale[p] = 0;
        nm_bias[p] = 4;
        hash_seed[p] = 8'h00;
      end
    endfunction

    // Route table as programmed
    function void table_commit_start(int index, bit [127:0] data, longint now);
      entry_version version = new();
      version.data = data;
      version.from_cycle = now;
      version.until_cycle = FOREVER;
      table_versions[index].push_back(version);
    endfunction

    function void table_commit_done(int index, longint now);
      int last = table_versions[index].size() - 1;
      for (int i = 0; i < last; i++)
        if (table_versions[index][i].until_cycle == FOREVER)
          table_versions[index][i].until_cycle = now;
      while (table_versions[index].size() > 1 && table_versions[index][0].until_cycle < now - 4000)
        void'(table_versions[index].pop_front());
    endfunction

    function bit [127:0] table_now(int index);
      return table_versions[index][table_versions[index].size() - 1].data;
    endfunction

    // Congestion levels after disable and throttle
    function void levels_change(int levels[64], longint from_cycle, longint old_until);
      level_version version = new();
      foreach (level_versions[i])
        if (level_versions[i].until_cycle == FOREVER)
          level_versions[i].until_cycle = old_until;
      version.levels = levels;
      version.from_cycle = from_cycle;
      version.until_cycle = FOREVER;
      level_versions.push_back(version);
    endfunction

    // Link flit at its sampling edge
    function void on_link(int p, longint now, int vc, bit head, bit tail, bit shared, bit [127:0] flit);
      packet pkt;
      if (shared) begin
        if (granted_shared[p] == 0) begin
          drop_nocredit[p]++;
          return;
        end
        granted_shared[p]--;
      end
      else begin
        if (granted_private[p][vc] == 0) begin
          drop_nocredit[p]++;
          return;
        end
        granted_private[p][vc]--;
      end
      rx_flits[p]++;

      // close a packet cut by a new head
      if (head && open_packet[p][vc] != null) begin
        open_packet[p][vc].closed = 1;
        open_packet[p][vc].closed_at = now;
        open_packet[p][vc].framing_closed = 1;
        open_packet[p][vc] = null;
        drop_framing[p]++;
      end

      // drop a body flit on a closed channel
      if (!head && open_packet[p][vc] == null) begin
        drop_framing[p]++;
        rx_framing_flits[p]++;
        free_credit(p, vc, shared);
        return;
      end

      if (head) begin
        pkt = new();
        pkt.id = next_id++;
        pkt.port = p;
        pkt.vc = vc;
        pkt.feedback = flit[8];
        pkt.index = int'(flit[7:0]);
        pkt.mark = flit[9];
        pkt.flow_index = int'(flow_hash(flit[63:16], hash_seed[p]));
        if (pkt.feedback)
          fbk_heads[p]++;
        else begin
          rx_packets[p]++;
          decisions[p]++;
          pkt.discard = !any_allowed(pkt, now);
          if (pkt.discard)
            route_drops[p]++;
          else
            vc_queue[p][vc].push_back(pkt);
          order[p].push_back(pkt);
        end
        if (!tail)
          open_packet[p][vc] = pkt;
      end
      else
        pkt = open_packet[p][vc];

      pkt.flits.push_back(flit);
      pkt.arrive.push_back(now);
      pkt.pool.push_back(shared);
      if (pkt.feedback || pkt.discard)
        free_credit(p, vc, shared);
      else
        buffered_flits[p]++;
      if (tail) begin
        pkt.closed = 1;
        pkt.closed_at = now;
        open_packet[p][vc] = null;
      end
    endfunction

    // The last flit taken on a VC was never written to the buffer
    function void mark_unstored(int p, int vc);
      if (open_packet[p][vc] != null)
        open_packet[p][vc].unstored = open_packet[p][vc].flits.size() - 1;
    endfunction

    function bit any_allowed(packet pkt, longint now);
      bit any_with = 0;
      bit any_without = 0;
      foreach (table_versions[pkt.index][i])
        if (table_versions[pkt.index][i].until_cycle >= now) begin
          if (has_allowed(table_versions[pkt.index][i].data, pkt.mark))
            any_with = 1;
          else
            any_without = 1;
        end
      if (any_with && any_without)
        error($sformatf("port %0d packet %0d: entry %0d changes between routable and unroutable during the test", pkt.port, pkt.id, pkt.index));
      return any_with;
    endfunction

    function void free_credit(int p, int vc, bit shared);
      int waiting_vcs = 0;
      if (!shared) begin
        budget_private[p][vc]++;
        return;
      end
      budget_shared[p]++;
      shared_waiting[p][vc]++;

      // count the VCs other than 0 with a shared return due
      for (int v = 1; v < NUM_VC; v++)
        if (shared_waiting[p][v] > 0)
          waiting_vcs++;
      if (waiting_vcs > shared_waiting_peak[p])
        shared_waiting_peak[p] = waiting_vcs;
    endfunction

    // Credit return at the tile pins
    function void on_credit(int p, longint now, int vc, bit shared);
      int outstanding;
      credits_seen[p]++;
      if (!credit_allowed[p])
        error($sformatf("cycle %0d port %0d: credit returned (vc %0d shared %0d) while the port is disabled, in reset or uninitialized", now, p, vc, shared));
      if (shared) begin
        budget_shared[p]--;
        granted_shared[p]++;
        if (budget_shared[p] < 0)
          error($sformatf("cycle %0d port %0d: shared credit returned with no shared slot free", now, p));

        // match the return to a freed shared slot of its VC
        if (shared_waiting[p][vc] > 0) begin
          shared_waiting[p][vc]--;
          if (vc != 0)
            shared_matched[p]++;
        end
        else
          error($sformatf("cycle %0d port %0d: shared credit returned with vc %0d, but no shared slot of vc %0d waits for its return (waiting by vc: %0d %0d %0d %0d %0d %0d %0d %0d)",
                          now, p, vc, vc, shared_waiting[p][0], shared_waiting[p][1], shared_waiting[p][2], shared_waiting[p][3],
                          shared_waiting[p][4], shared_waiting[p][5], shared_waiting[p][6], shared_waiting[p][7]));
      end
      else begin
        budget_private[p][vc]--;
        granted_private[p][vc]++;
        if (budget_private[p][vc] < 0)
          error($sformatf("cycle %0d port %0d: private credit of vc %0d returned with no private slot of that vc free", now, p, vc));
      end
      outstanding = outstanding_credits(p);
      if (outstanding > HQ_DEPTH)
        error($sformatf("cycle %0d port %0d: %0d credits outstanding, above the head-queue bound of %0d", now, p, outstanding, HQ_DEPTH));
    endfunction

    // Data flits in the buffer, with a discarded packet's flits taken as freed at once
    function longint occupancy(int p);
      return buffered_flits[p] - tx_flits[p];
    endfunction

    function int outstanding_credits(int p);
      int total = granted_shared[p];
      for (int v = 0; v < NUM_VC; v++)
        total += granted_private[p][v];
      return total;
    endfunction

    // Row-bus flit at its sampling edge
    function void on_rowbus(int p, longint now, int vc, bit head, bit tail, int dest, bit [127:0] flit);
      packet pkt;
      bit [127:0] expected;
      int position;
      if (vc_queue[p][vc].size() == 0) begin
        error($sformatf("cycle %0d port %0d vc %0d: row-bus flit with no packet expected (head %0d tail %0d flit %h)", now, p, vc, head, tail, flit));
        return;
      end
      pkt = vc_queue[p][vc][0];
      position = pkt.sent;
      if (position >= pkt.flits.size()) begin
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d sent before it arrived", now, p, vc, pkt.id, position));
        return;
      end
      if (head != (position == 0))
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d head mark %0d", now, p, vc, pkt.id, position, head));
      if (position < pkt.flits.size() - 1) begin
        if (tail)
          error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d marked tail before the last flit", now, p, vc, pkt.id, position));
      end
      else if (!pkt.closed)
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d sent before the next flit of its packet arrived", now, p, vc, pkt.id, position));
      else if (!tail)
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d last flit %0d without tail mark", now, p, vc, pkt.id, position));
      if (position + 1 < pkt.flits.size() && pkt.arrive[position + 1] >= now)
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d sent before flit %0d arrived", now, p, vc, pkt.id, position, position + 1));

      // compare data
      expected = pkt.flits[position];
      if (head) begin
        expected[9] = flit[9];
        if (pkt.mark && !flit[9])
          error($sformatf("cycle %0d port %0d: packet %0d minimal-only mark lost", now, p, pkt.id));
        pkt.observed = 1;
        pkt.head_out = now;
        pkt.dest = dest;
        pkt.bit9 = flit[9];
        tx_heads[p]++;
      end
      if (position == pkt.unstored) begin
        if (flit[127:64] === expected[127:64] || flit[63:0] === expected[63:0])
          error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d taken while test_mode was high, but the buffer sent it back (%h)", now, p, vc, pkt.id, position, flit));
      end
      else if (flit !== expected)
        error($sformatf("cycle %0d port %0d vc %0d: packet %0d flit %0d data %h, expected %h", now, p, vc, pkt.id, position, flit, expected));
      tx_flits[p]++;
      free_credit(p, vc, pkt.pool[position]);
      pkt.sent++;
      if (tail || (pkt.closed && pkt.sent == pkt.flits.size())) begin
        pkt.tail_out = now;
        void'(vc_queue[p][vc].pop_front());
      end
      if (head)
        resolve(p, now);
    endfunction

    // Route decisions in arrival order
    function void resolve(int p, longint now);
      while (order[p].size() > 0) begin
        packet pkt = order[p][0];
        if (!pkt.discard && !pkt.observed)
          return;
        decide(p, pkt, now);
        void'(order[p].pop_front());
      end
    endfunction

    // Age test against the last write-back of the index
    function void age_window(int p, packet pkt, longint now, output bit young_possible, output bit old_possible);
      flow_state state = flows[p][pkt.flow_index];
      longint latest_low = -FOREVER;
      longint latest_high = -FOREVER;
      longint gap_low;
      longint gap_high;
      longint tick;
      longint diff_low;
      longint diff_high;
      bit any = 0;
      foreach (state.writers[i]) begin
        packet writer = state.writers[i];
        longint low;
        longint high;
        if (writer.discard) begin
          low = writer.arrive[0];
          high = writer.arrive[writer.arrive.size() - 1] + 400;
        end
        else if (writer.tail_out == 0) begin
          low = FOREVER / 2;
          high = FOREVER / 2;
        end
        else begin
          low = writer.tail_out - 4;
          high = writer.tail_out - 1;
        end
        any = 1;
        if (low > latest_low)
          latest_low = low;
        if (high > latest_high)
          latest_high = high;
      end
      if (!any) begin
        young_possible = 0;
        old_possible = 1;
        return;
      end
      if (latest_low >= FOREVER / 4) begin
        young_possible = 1;
        old_possible = 0;
        return;
      end
      gap_low = pkt.arrive[0] - latest_high;
      gap_high = pkt.arrive[0] - latest_low;
      tick = prescale[p] + 1;
      diff_low = (gap_low >= 0) ? (gap_low / tick) - 1 : -((-gap_low) / tick) - 2;
      diff_high = (gap_high >= 0) ? (gap_high / tick) + 2 : 1;
      young_possible = (diff_low < timeout[p]) || (diff_high >= 32768);
      old_possible = (diff_high >= timeout[p]) && (diff_low < 32768) && (timeout[p] < 32768);
    endfunction

    function void decide(int p, packet pkt, longint now);
      flow_state state = flows[p][pkt.flow_index];
      bit young_possible;
      bit old_possible;
      int kept_port[$];
      int kept_slot[$];
      int fresh_port[$];
      int fresh_slot[$];
      int ks[$];
      longint window_end = pkt.discard ? now : pkt.head_out;
      string detail;

      age_window(p, pkt, now, young_possible, old_possible);
      pkt.young_possible = young_possible;
      if (state.hyp_port.size() == 0 && young_possible) begin
        young_possible = 0;
        old_possible = 1;
      end

      // discarded packet
      if (pkt.discard) begin
        if (young_possible)
          state.writers.push_back(pkt);
        if (young_possible)
          hits_max[p]++;
        if (young_possible && !old_possible)
          hits_min[p]++;
        return;
      end

      // young outcomes keep the stored port and slot
      if (young_possible)
        foreach (state.hyp_port[h]) begin
          bit match = 0;
          foreach (table_versions[pkt.index][v]) begin
            entry_version version = table_versions[pkt.index][v];
            int k;
            if (version.from_cycle > window_end || version.until_cycle < pkt.arrive[0])
              continue;
            k = young_pick(version.data, pkt.mark, state.hyp_port[h], state.hyp_slot[h]);
            if (k >= 0 && cand_port(version.data, k) == pkt.dest && pkt.bit9 == (pkt.mark || k >= 4))
              match = 1;
          end
          if (match) begin
            kept_port.push_back(state.hyp_port[h]);
            kept_slot.push_back(state.hyp_slot[h]);
          end
        end

      // fresh weighted choice
      if (old_possible)
        foreach (table_versions[pkt.index][v]) begin
          entry_version version = table_versions[pkt.index][v];
          if (version.from_cycle > window_end || version.until_cycle < pkt.arrive[0])
            continue;
          foreach (level_versions[c]) begin
            if (level_versions[c].from_cycle > window_end || level_versions[c].until_cycle < pkt.arrive[0] + 4)
              continue;
            choice_set(version.data, pkt.mark, level_versions[c].levels, nm_bias[p], ks);
            foreach (ks[i])
              if (cand_port(version.data, ks[i]) == pkt.dest && pkt.bit9 == (pkt.mark || ks[i] >= 4))
                add_hypothesis(fresh_port, fresh_slot, cand_port(version.data, ks[i]), ks[i]);
          end
        end

      if (kept_port.size() == 0 && fresh_port.size() == 0) begin
        detail = $sformatf("port %0d packet %0d (vc %0d entry %0d flow index %0d mark %0d arrived %0d): row bus dest %0d bit9 %0d not allowed;",
                           p, pkt.id, pkt.vc, pkt.index, pkt.flow_index, pkt.mark, pkt.arrive[0], pkt.dest, pkt.bit9);
        detail = {detail, $sformatf(" young %0d old %0d", young_possible, old_possible)};
        foreach (state.hyp_port[h])
          detail = {detail, $sformatf(" stored(port %0d slot %0d)", state.hyp_port[h], state.hyp_slot[h])};
        foreach (table_versions[pkt.index][v])
          if (!(table_versions[pkt.index][v].from_cycle > window_end || table_versions[pkt.index][v].until_cycle < pkt.arrive[0]))
            detail = {detail, $sformatf(" entry %h", table_versions[pkt.index][v].data)};
        error(detail);
        state.writers.push_back(pkt);
        return;
      end

      // young only when no fresh choice explains the port
      if (kept_port.size() > 0 && fresh_port.size() == 0) begin
        hits_min[p]++;
        hits_max[p]++;
        young_checked++;
        exact_checked++;
      end
      else if (kept_port.size() > 0)
        hits_max[p]++;
      else
        old_checked++;

      state.hyp_port = kept_port;
      state.hyp_slot = kept_slot;
      foreach (fresh_port[i])
        add_hypothesis(state.hyp_port, state.hyp_slot, fresh_port[i], fresh_slot[i]);

      // keep only writers that may still be the latest
      state.writers.push_back(pkt);
      prune_writers(state, pkt.head_out);
    endfunction

    function void add_hypothesis(ref int ports[$], ref int slots[$], input int port, input int slot);
      foreach (ports[i])
        if (ports[i] == port && slots[i] == slot)
          return;
      ports.push_back(port);
      slots.push_back(slot);
    endfunction

    function void prune_writers(flow_state state, longint now);
      longint best = -1;
      foreach (state.writers[i])
        if (!state.writers[i].discard && state.writers[i].tail_out != 0 && state.writers[i].tail_out > best)
          best = state.writers[i].tail_out;
      for (int i = state.writers.size() - 1; i >= 0; i--) begin
        packet writer = state.writers[i];
        if (!writer.discard && writer.tail_out != 0 && writer.tail_out < best - 8)
          state.writers.delete(i);
        else if (writer.discard && writer.arrive[writer.arrive.size() - 1] + 400 < best - 8)
          state.writers.delete(i);
      end
    endfunction

    // Packets still owed by the tile
    function int pending_packets(int p);
      int total = order[p].size();
      for (int v = 0; v < NUM_VC; v++)
        total += vc_queue[p][v].size();
      return total;
    endfunction

    function void report_pending(int p);
      for (int v = 0; v < NUM_VC; v++)
        foreach (vc_queue[p][v][i]) begin
          packet pkt = vc_queue[p][v][i];
          error($sformatf("port %0d vc %0d: packet %0d (entry %0d, %0d flits, arrived %0d) sent %0d of its flits by the end",
                          p, v, pkt.id, pkt.index, pkt.flits.size(), pkt.arrive[0], pkt.sent));
        end
    endfunction

    // Drop every expectation after a core reset in mid-traffic
    function void forget_traffic();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          vc_queue[p][v].delete();
          open_packet[p][v] = null;
        end
        order[p].delete();
      end
    endfunction
  endclass

endpackage
