// ----------------------------------------------------------------------------
// panay_tb_pkg.sv : testbench random source, block builders and plans
// ----------------------------------------------------------------------------

package panay_tb_pkg;

  import panay_xc_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a run does not depend on the
  // simulator's seed, which gate-level runs change.
  class bench_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Block builders
  // ==========================================================================

  function automatic block_t data_block(int client, int unsigned serial);
    return {2'b01, 8'(client), 8'hA5, serial, 16'h0};
  endfunction

  function automatic block_t start_block(int client, int unsigned serial);
    return {2'b10, TYPE_START, 8'(client), 16'(serial), 32'h0};
  endfunction

  // Terminate T3 to T7, so every terminate carries the tag in its data bytes
  function automatic block_t terminate_block(int client, int unsigned serial, int data_bytes);
    logic [7:0] block_type;
    case (data_bytes)
      3: block_type = 8'hB4;
      4: block_type = 8'hCC;
      5: block_type = 8'hD2;
      6: block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
    return {2'b10, block_type, 8'(client), 16'(serial), 32'h0};
  endfunction

  function automatic block_t ordered_set_block(int client, int unsigned serial);
    return {2'b10, TYPE_ORDERED_SET, 8'(client), 16'(serial), 32'h0};
  endfunction

  // ==========================================================================
  // Traffic source of one client
  // ==========================================================================

  class client_source;
    int           client;
    int unsigned  serial;
    bench_random  random;

    int           gap_min;
    int           gap_max;
    int           length_min;
    int           length_max;
    int           ordered_set_percent;
    bit           frozen;

    int           gap_left;
    int           data_left;
    bit           in_packet;
    int           blocks_made;

    function new(int client);
      this.client = client;
      random = new(client * 7919 + 17);
      serial = 1;
      gap_min = 0;
      gap_max = 3;
      length_min = 1;
      length_max = 12;
      ordered_set_percent = 5;
      frozen = 0;
      gap_left = 1;
      data_left = 0;
      in_packet = 0;
      blocks_made = 0;
    endfunction

    function void set_packets(int gap_min, int gap_max, int length_min, int length_max);
      this.gap_min = gap_min;
      this.gap_max = gap_max;
      this.length_min = length_min;
      this.length_max = length_max;
    endfunction

    // A frozen client sends idles only, and only between packets
    function block_t next();
      block_t block;
      blocks_made++;
      if (in_packet) begin
        if (data_left > 0) begin
          data_left--;
          block = data_block(client, serial);
        end
        else begin
          in_packet = 0;
          gap_left = random.range(gap_min, gap_max);
          block = terminate_block(client, serial, random.range(3, 7));
        end
        serial++;
        return block;
      end
      if (frozen || gap_left > 0) begin
        if (gap_left > 0)
          gap_left--;
        if (!frozen && random.chance(ordered_set_percent)) begin
          serial++;
          return ordered_set_block(client, serial - 1);
        end
        return IDLE_BLOCK;
      end
      in_packet = 1;
      data_left = random.range(length_min, length_max);
      serial++;
      return start_block(client, serial - 1);
    endfunction
  endclass

  // ==========================================================================
  // Connection plans
  // ==========================================================================

  // One bank of both maps, a client or -1 per slot
  class map_plan;
    int ingress[PORTS][SLOTS];
    int connection[PORTS][SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          ingress[p][s] = -1;
          connection[p][s] = -1;
        end
    endfunction

    function void copy_from(map_plan other);
      ingress = other.ingress;
      connection = other.connection;
    endfunction

    function void add(int client, int in_port, int in_slots[$], int out_port, int out_slots[$]);
      foreach (in_slots[i])
        ingress[in_port][in_slots[i]] = client;
      foreach (out_slots[i])
        connection[out_port][out_slots[i]] = client;
    endfunction

    function void remove(int client);
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          if (ingress[p][s] == client)
            ingress[p][s] = -1;
          if (connection[p][s] == client)
            connection[p][s] = -1;
        end
    endfunction

    // Map writes that turn a bank of the model into this plan, as register
    // address and data, and the model's bank updated to match
    function void updates(panay_xc_model model, int bank, bit ingress, bit connection,
                          ref logic [15:0] addresses[$], ref logic [31:0] values[$]);
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          logic [15:0] offset;
          offset = 16'(bank * 16'h100 + p * 16'h20 + s);
          if (ingress && this.ingress[p][s] != model.ingress_map[bank][p][s]) begin
            addresses.push_back(16'h0400 + offset);
            values.push_back(map_entry(this.ingress[p][s]));
            model.ingress_map[bank][p][s] = this.ingress[p][s];
          end
          if (connection && this.connection[p][s] != model.connection_map[bank][p][s]) begin
            addresses.push_back(16'h0800 + offset);
            values.push_back(map_entry(this.connection[p][s]));
            model.connection_map[bank][p][s] = this.connection[p][s];
          end
        end
    endfunction

    function int count_ingress(int port);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (ingress[port][s] >= 0)
          count++;
      return count;
    endfunction

    function int count_connection(int port);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (connection[port][s] >= 0)
          count++;
      return count;
    endfunction
  endclass

  function automatic logic [31:0] map_entry(int client);
    if (client < 0)
      return 32'h0;
    return {25'h0, 1'b1, 6'(client)};
  endfunction

  // Full plan: every ingress and egress slot mapped, by clients 0 to 31.
  // Client sizes per ingress port and their egress ports are fixed so each
  // egress port also sums to twenty. Slots are spread over the words by
  // stepping 7 (ingress) and 11 (egress) modulo 20, and the 4-slot client of
  // port 0 owns every lane of egress word 1 on port 2. With these sizes the
  // single-slot clients at list index 7 of ports 0 and 1 leave on lane 1,
  // and client 11 ends one of its words on lane 2.
  function automatic void full_plan(map_plan plan);
    int sizes [PORTS][12];
    int destinations [PORTS][12];
    int in_count [PORTS];
    int out_count [PORTS];
    bit out_used [PORTS][SLOTS];
    int client;

    sizes[0] = '{1, 2, 4, 1, 2, 3, 1, 2, 1, 3, 0, 0};
    sizes[1] = '{1, 4, 2, 1, 3, 2, 2, 1, 1, 1, 1, 1};
    sizes[2] = '{1, 1, 3, 3, 2, 1, 4, 2, 2, 1, 0, 0};
    destinations[0] = '{0, 0, 2, 1, 0, 0, 2, 1, 1, 0, 0, 0};
    destinations[1] = '{2, 1, 0, 1, 2, 0, 0, 2, 2, 2, 2, 1};
    destinations[2] = '{0, 2, 2, 1, 2, 2, 1, 0, 1, 1, 0, 0};
    for (int p = 0; p < PORTS; p++) begin
      in_count[p] = 0;
      out_count[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        out_used[p][s] = 0;
    end
    for (int i = 4; i < 8; i++)
      out_used[2][i] = 1;

    plan.clear();
    client = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 12; k++) begin
        int destination;
        int in_slots[$];
        int out_slots[$];
        if (sizes[p][k] == 0)
          continue;
        destination = destinations[p][k];
        for (int i = 0; i < sizes[p][k]; i++) begin
          in_slots.push_back((7 * in_count[p] + 3 * p) % SLOTS);
          in_count[p]++;
          if (p == 0 && k == 2)
            out_slots.push_back(4 + i);
          else
            out_slots.push_back(next_egress_slot(out_used, out_count, destination));
        end
        plan.add(client, p, in_slots, destination, out_slots);
        client++;
      end
  endfunction

  function automatic int next_egress_slot(ref bit used [PORTS][SLOTS], ref int count [PORTS], input int port);
    int slot;
    do begin
      slot = (11 * count[port] + 5 * port) % SLOTS;
      count[port]++;
    end while (used[port][slot]);
    used[port][slot] = 1;
    return slot;
  endfunction

endpackage
