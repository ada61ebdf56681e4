// Link partner and crossbar models
package ipt_tb_agents;

  localparam int NUM_VC = 8;
  localparam int XB_CREDITS = 16;
  localparam int LOOP_CYCLES = 23;

  // One flit waiting at the link partner
  class link_item;
    int vc;
    bit head;
    bit tail;
    bit [127:0] data;
    int force_pool;
    longint not_before;
  endclass

  class link_partner;
    int port;
    int loop_cycles = LOOP_CYCLES;
    int private_credits[NUM_VC];
    int shared_credits;
    longint credit_time[$];
    int credit_vc[$];
    bit credit_shared[$];
    link_item queue[$];
    link_item urgent[$];
    longint flits_sent;
    longint stalls;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      for (int v = 0; v < NUM_VC; v++)
        private_credits[v] = 0;
      shared_credits = 0;
      credit_time.delete();
      credit_vc.delete();
      credit_shared.delete();
      queue.delete();
      urgent.delete();
    endfunction

    // Take a credit seen on the pins at cycle now
    function void credit(longint now, int vc, bit shared);
      credit_time.push_back(now + loop_cycles);
      credit_vc.push_back(vc);
      credit_shared.push_back(shared);
    endfunction

    function int credits_total();
      int total = shared_credits + credit_time.size();
      for (int v = 0; v < NUM_VC; v++)
        total += private_credits[v];
      return total;
    endfunction

    // Flit sent at its time ahead of the queue
    function void push_urgent(int vc, bit head, bit tail, bit [127:0] data, longint not_before);
      link_item item = new();
      item.vc = vc;
      item.head = head;
      item.tail = tail;
      item.data = data;
      item.force_pool = -1;
      item.not_before = not_before;
      urgent.push_back(item);
    endfunction

    function int credits_for(int vc, bit shared);
      int total = shared ? shared_credits : private_credits[vc];
      foreach (credit_time[i])
        if (credit_shared[i] == shared && (shared || credit_vc[i] == vc))
          total++;
      return total;
    endfunction

    function void push(int vc, bit head, bit tail, bit [127:0] data, int force_pool = -1, longint not_before = 0);
      link_item item = new();
      item.vc = vc;
      item.head = head;
      item.tail = tail;
      item.data = data;
      item.force_pool = force_pool;
      item.not_before = not_before;
      queue.push_back(item);
    endfunction

    // Flit to be sampled at cycle now, spending a private credit first
    function bit next(longint now, output link_item item, output bit shared);
      item = null;
      shared = 0;
      while (credit_time.size() > 0 && credit_time[0] <= now) begin
        if (credit_shared[0])
          shared_credits++;
        else
          private_credits[credit_vc[0]]++;
        void'(credit_time.pop_front());
        void'(credit_vc.pop_front());
        void'(credit_shared.pop_front());
      end
      if (urgent.size() > 0 && urgent[0].not_before <= now) begin
        if (private_credits[urgent[0].vc] > 0) begin
          shared = 0;
          private_credits[urgent[0].vc]--;
        end
        else if (shared_credits > 0) begin
          shared = 1;
          shared_credits--;
        end
        else begin
          stalls++;
          return 0;
        end
        item = urgent.pop_front();
        flits_sent++;
        return 1;
      end
      if (queue.size() == 0 || queue[0].not_before > now)
        return 0;
      item = queue[0];
      if (item.force_pool == 0) begin
        shared = 0;
        if (private_credits[item.vc] > 0)
          private_credits[item.vc]--;
      end
      else if (item.force_pool == 1) begin
        shared = 1;
        if (shared_credits > 0)
          shared_credits--;
      end
      else if (private_credits[item.vc] > 0) begin
        shared = 0;
        private_credits[item.vc]--;
      end
      else if (shared_credits > 0) begin
        shared = 1;
        shared_credits--;
      end
      else begin
        stalls++;
        item = null;
        return 0;
      end
      void'(queue.pop_front());
      flits_sent++;
      return 1;
    endfunction
  endclass

  // Crossbar row buffer of one port
  class crossbar;
    int port;
    int outstanding[NUM_VC];
    int held[NUM_VC];
    bit hold[NUM_VC];
    int returns[$];
    int errors;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      for (int v = 0; v < NUM_VC; v++) begin
        outstanding[v] = 0;
        held[v] = 0;
        hold[v] = 0;
      end
      returns.delete();
    endfunction

    function void flit(longint now, int vc);
      outstanding[vc]++;
      if (outstanding[vc] > XB_CREDITS) begin
        errors++;
        $display("MISMATCH crossbar: cycle %0d port %0d vc %0d: %0d flits without crossbar credit back, above %0d", now, port, vc, outstanding[vc], XB_CREDITS);
      end
      if (hold[vc])
        held[vc]++;
      else
        returns.push_back(vc);
    endfunction

    function void set_hold(int vc, bit value);
      hold[vc] = value;
      if (!value) begin
        repeat (held[vc])
          returns.push_back(vc);
        held[vc] = 0;
      end
    endfunction

    // Credit to drive for the next edge
    function bit next(output int vc);
      vc = 0;
      if (returns.size() == 0)
        return 0;
      vc = returns.pop_front();
      outstanding[vc]--;
      return 1;
    endfunction
  endclass

endpackage
