// Trombone-RCU reference model
package rcu_model_pkg;

  localparam longint T_LIMIT = (64'sd1 << 20) - 1;
  localparam longint DT_LIMIT = (64'sd1 << 21) - 1;
  localparam longint POS_LIMIT = 64'sd1 << 20;
  localparam longint ADDR_MASK = (64'sd1 << 40) - 1;
  localparam int VOLUME_VOXELS = 1024;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_MISS = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;
  localparam bit [1:0] STATUS_REPORT = 2'd3;

  typedef struct {
    longint node_base;
    longint brick_base;
    longint root_ptr;
    int step_shift;
    int min_weight;
    int cull_bound;
  } rcu_volume_t;

  // Volume registers after reset
  function automatic rcu_volume_t volume_reset();
    rcu_volume_t volume;
    volume.node_base = 0;
    volume.brick_base = 0;
    volume.root_ptr = 0;
    volume.step_shift = 0;
    volume.min_weight = 0;
    volume.cull_bound = 0;
    return volume;
  endfunction

  function automatic bit [255:0] volume_packet(rcu_volume_t volume);
    bit [255:0] data;
    data = '0;
    data[7:0] = 8'h01;
    data[47:8] = volume.node_base[39:0];
    data[87:48] = volume.brick_base[39:0];
    data[111:88] = volume.root_ptr[23:0];
    data[115:112] = volume.step_shift[3:0];
    data[123:116] = volume.min_weight[7:0];
    data[131:124] = volume.cull_bound[7:0];
    return data;
  endfunction

  function automatic rcu_volume_t volume_from_packet(bit [255:0] data);
    rcu_volume_t volume;
    volume.node_base = longint'(data[47:8]);
    volume.brick_base = longint'(data[87:48]);
    volume.root_ptr = longint'(data[111:88]);
    volume.step_shift = int'(data[115:112]);
    volume.min_weight = int'(data[123:116]);
    volume.cull_bound = int'(data[131:124]);
    return volume;
  endfunction

  function automatic bit same_volume(rcu_volume_t a, rcu_volume_t b);
    return a.node_base == b.node_base && a.brick_base == b.brick_base && a.root_ptr == b.root_ptr &&
           a.step_shift == b.step_shift && a.min_weight == b.min_weight && a.cull_bound == b.cull_bound;
  endfunction

  // Ray descriptor
  class rcu_ray;
    int unsigned id;
    longint origin[3];
    longint direction[3];
    longint reciprocal[3];
    longint t_start;
    longint t_end;

    function new();
      id = 0;
      t_start = 0;
      t_end = 0;
      for (int a = 0; a < 3; a++) begin
        origin[a] = 0;
        direction[a] = 0;
        reciprocal[a] = 0;
      end
    endfunction

    function bit [255:0] pack();
      bit [255:0] data;
      data = '0;
      data[15:0] = id[15:0];
      for (int a = 0; a < 3; a++) begin
        data[16 + 20 * a +: 20] = origin[a][19:0];
        data[76 + 16 * a +: 16] = direction[a][15:0];
        data[124 + 20 * a +: 20] = reciprocal[a][19:0];
      end
      data[203:184] = t_start[19:0];
      data[223:204] = t_end[19:0];
      return data;
    endfunction

    function void unpack(bit [255:0] data);
      id = int'(data[15:0]);
      for (int a = 0; a < 3; a++) begin
        origin[a] = longint'(data[16 + 20 * a +: 20]);
        direction[a] = longint'($signed(data[76 + 16 * a +: 16]));
        reciprocal[a] = longint'(data[124 + 20 * a +: 20]);
      end
      t_start = longint'(data[203:184]);
      t_end = longint'(data[223:204]);
    endfunction

    // Set the reciprocal the way the front end supplies it
    function void set_reciprocals();
      for (int a = 0; a < 3; a++) begin
        longint magnitude;
        longint value;
        magnitude = direction[a] < 0 ? -direction[a] : direction[a];
        value = magnitude == 0 ? 64'hFFFFF : (64'sd1 << 23) / magnitude;
        reciprocal[a] = value > 64'hFFFFF ? 64'hFFFFF : value;
      end
    endfunction
  endclass

  // Memory image, in 16-byte words
  class rcu_memory;
    bit [127:0] words[longint];
    bit error_blocks[longint];
    int unsigned version;

    function new();
      version = 0;
    endfunction

    function void clear();
      words.delete();
      error_blocks.delete();
      version++;
    endfunction

    function bit [127:0] read_word(longint address);
      longint key;
      key = (address & ADDR_MASK) >> 4;
      if (words.exists(key))
        return words[key];
      return '0;
    endfunction

    function void write_word(longint address, bit [127:0] value);
      words[(address & ADDR_MASK) >> 4] = value;
      version++;
    endfunction

    function bit [255:0] read_record(longint address);
      return {read_word(address + 16), read_word(address)};
    endfunction

    function void write_record(longint address, bit [255:0] value);
      write_word(address, value[127:0]);
      write_word(address + 16, value[255:128]);
    endfunction

    function void set_error(longint address, bit on);
      longint key;
      key = (address & ADDR_MASK) >> 8;
      if (on)
        error_blocks[key] = 1'b1;
      else if (error_blocks.exists(key))
        error_blocks.delete(key);
      version++;
    endfunction

    function bit block_error(longint address);
      return error_blocks.exists((address & ADDR_MASK) >> 8);
    endfunction

    function void clear_errors();
      error_blocks.delete();
      version++;
    endfunction
  endclass

  // Number formats
  function automatic longint saturate_t(longint t);
    return t > T_LIMIT ? T_LIMIT : t;
  endfunction

  function automatic longint position(longint origin, longint direction, longint t);
    return origin + ((t * direction) >>> 13);
  endfunction

  function automatic longint lerp(longint a, longint b, longint fraction);
    return a + (((b - a) * fraction) >>> 8);
  endfunction

  function automatic longint cell_exit_dt(longint p, longint direction, longint reciprocal, int level);
    longint size;
    longint low;
    longint diff;
    longint dt;
    size = 64'sd512 >> level;
    low = (p >>> 10) & ~(size - 1);
    if (direction >= 0)
      diff = ((low + size) << 10) - p;
    else
      diff = p - (low << 10);
    if (direction == 0)
      return DT_LIMIT;
    dt = (diff * reciprocal) >>> 10;
    return dt > DT_LIMIT ? DT_LIMIT : dt;
  endfunction

  function automatic longint crossing_depth(longint t_previous, longint d_previous, longint d_current, int step_shift);
    longint q;
    q = (d_previous << 8) / (d_previous - d_current);
    return t_previous + ((q << step_shift) >>> 8);
  endfunction

  function automatic bit node_malformed(bit [127:0] node, int level);
    if (level < 7)
      return node[55:48] != 8'h00;
    return node[55:48] != node[47:40];
  endfunction

  function automatic int child_rank(bit [7:0] valid, int child);
    int rank;
    rank = 0;
    for (int c = 0; c < child; c++)
      rank += int'(valid[c]);
    return rank;
  endfunction

  function automatic bit [127:0] make_record(int unsigned id, bit [1:0] status, longint depth, longint distance,
                                             longint weight);
    bit [127:0] record;
    record = '0;
    record[15:0] = id[15:0];
    record[61:60] = status;
    if (status == STATUS_HIT) begin
      record[35:16] = depth[19:0];
      record[51:36] = distance[15:0];
      record[59:52] = weight[7:0];
    end
    return record;
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_HIT: return "hit";
      STATUS_MISS: return "miss";
      STATUS_ERROR: return "error";
      default: return "report";
    endcase
  endfunction

  function automatic string record_text(bit [127:0] record);
    if (record[61:60] == STATUS_HIT)
      return $sformatf("id %0d hit depth 0x%05h (%0.3f) distance %0d weight %0d", record[15:0], record[35:16],
                       real'(record[35:16]) / 256.0, $signed(record[51:36]), record[59:52]);
    if (record[61:60] == STATUS_REPORT)
      return $sformatf("report kind %0d info 0x%016h", record[67:64], record[127:64]);
    return $sformatf("id %0d %s (raw 0x%032h)", record[15:0], status_name(record[61:60]), record);
  endfunction

  // Outcome of one voxel's point descent
  class rcu_lookup;
    bit error;
    bit observed;
    longint brick_address;
    longint blocks[$];
  endclass

  class rcu_model;
    rcu_memory memory;
    rcu_volume_t volume;
    bit trace;

    // Figures of the last walk
    int descents;
    int samples;
    int exits;
    int gathers_across;
    longint blocks[$];
    longint last_sample_t;

    rcu_lookup lookups[longint];
    int unsigned lookup_version;
    rcu_volume_t lookup_volume;

    function new(rcu_memory memory);
      this.memory = memory;
      this.volume = volume_reset();
      this.trace = 0;
      this.lookup_version = memory.version;
      this.lookup_volume = this.volume;
    endfunction

    function void note_block(longint address);
      longint block;
      block = (address & ADDR_MASK) >> 8;
      foreach (blocks[i])
        if (blocks[i] == block)
          return;
      blocks.push_back(block);
    endfunction

    function longint node_address(longint pointer);
      return (volume.node_base + 16 * (pointer & 64'hFFFFFF)) & ADDR_MASK;
    endfunction

    function longint brick_address(longint pointer);
      return (volume.brick_base + 256 * (pointer & 64'hFFFFFF)) & ADDR_MASK;
    endfunction

    // Find the brick that holds voxel (x, y, z), without culling
    function rcu_lookup lookup_voxel(longint x, longint y, longint z);
      rcu_lookup found;
      longint key;
      longint pointer;
      bit [127:0] node;
      int child;

      if (lookup_version != memory.version || !same_volume(lookup_volume, volume)) begin
        lookups.delete();
        lookup_version = memory.version;
        lookup_volume = volume;
      end
      key = ((x >> 2) << 16) | ((y >> 2) << 8) | (z >> 2);
      if (lookups.exists(key))
        return lookups[key];

      found = new();
      found.error = 0;
      found.observed = 0;
      found.brick_address = 0;
      pointer = volume.root_ptr;
      for (int level = 0; level < 8; level++) begin
        longint address;
        address = node_address(pointer);
        found.blocks.push_back(address >> 8);
        if (memory.block_error(address)) begin
          found.error = 1;
          break;
        end
        node = memory.read_word(address);
        if (node_malformed(node, level)) begin
          found.error = 1;
          break;
        end
        child = int'(x[9 - level]) + 2 * int'(y[9 - level]) + 4 * int'(z[9 - level]);
        if (!node[40 + child])
          break;
        pointer = (longint'(node[39:16]) + child_rank(node[47:40], child)) & 64'hFFFFFF;
        if (level == 7) begin
          found.brick_address = brick_address(pointer);
          found.blocks.push_back(found.brick_address >> 8);
          if (memory.block_error(found.brick_address))
            found.error = 1;
          else
            found.observed = 1;
        end
      end
      lookups[key] = found;
      return found;
    endfunction

    function bit [23:0] read_voxel(rcu_lookup found, longint x, longint y, longint z);
      int record;
      int parity;
      bit [255:0] data;
      record = int'(x[1]) + 2 * int'(y[1]) + 4 * int'(z[1]);
      parity = int'(x[0]) + 2 * int'(y[0]) + 4 * int'(z[0]);
      data = memory.read_record(found.brick_address + 32 * record);
      return data[24 * parity +: 24];
    endfunction

    function bit [127:0] walk(bit [255:0] descriptor);
      rcu_ray ray;
      longint t;
      longint p[3];
      longint brick[3];
      longint step;
      longint weight_floor;
      bit sampling;
      bit have_previous;
      longint t_previous;
      longint d_previous;
      longint w_previous;
      int guard;

      ray = new();
      ray.unpack(descriptor);
      descents = 0;
      samples = 0;
      exits = 0;
      gathers_across = 0;
      blocks.delete();
      last_sample_t = -1;
      step = 64'sd1 << volume.step_shift;
      weight_floor = volume.min_weight > 0 ? volume.min_weight : 1;
      t = ray.t_start;
      sampling = 0;
      have_previous = 0;
      t_previous = 0;
      d_previous = 0;
      w_previous = 0;
      for (int a = 0; a < 3; a++)
        brick[a] = -1;
      guard = 0;

      forever begin
        bit outside;

        // Guard against a walk that never ends
        guard++;
        if (guard > 4000000) begin
          $display("MODEL ERROR: ray %0d walk did not end", ray.id);
          return make_record(ray.id, STATUS_ERROR, 0, 0, 0);
        end

        // End of ray
        outside = 0;
        for (int a = 0; a < 3; a++) begin
          p[a] = position(ray.origin[a], ray.direction[a], t);
          if (p[a] < 0 || p[a] >= POS_LIMIT)
            outside = 1;
        end
        if (t > ray.t_end || t == T_LIMIT || outside) begin
          if (trace)
            $display("  model: ray %0d miss at t 0x%05h", ray.id, t);
          return make_record(ray.id, STATUS_MISS, 0, 0, 0);
        end

        if (!sampling) begin
          longint pointer;
          descents++;
          pointer = volume.root_ptr;
          for (int level = 0; level < 8; level++) begin
            longint address;
            bit [127:0] node;
            int child;
            longint bound;

            // Read node of the path
            address = node_address(pointer);
            note_block(address);
            if (memory.block_error(address)) begin
              if (trace)
                $display("  model: ray %0d error block of node at 0x%010h level %0d", ray.id, address, level);
              return make_record(ray.id, STATUS_ERROR, 0, 0, 0);
            end
            node = memory.read_word(address);
            if (node_malformed(node, level)) begin
              if (trace)
                $display("  model: ray %0d malformed node at 0x%010h level %0d", ray.id, address, level);
              return make_record(ray.id, STATUS_ERROR, 0, 0, 0);
            end

            // Child of the position
            child = int'(p[0][19 - level]) + 2 * int'(p[1][19 - level]) + 4 * int'(p[2][19 - level]);
            bound = longint'(node[56 + 8 * child +: 8]);
            if (node[40 + child] && bound <= volume.cull_bound) begin
              pointer = (longint'(node[39:16]) + child_rank(node[47:40], child)) & 64'hFFFFFF;
              if (level == 7) begin
                for (int a = 0; a < 3; a++)
                  brick[a] = p[a] >>> 12;
                t = saturate_t((t + step - 1) & ~(step - 1));
                sampling = 1;
                if (trace)
                  $display("  model: ray %0d brick (%0d %0d %0d) sample from t 0x%05h", ray.id, brick[0], brick[1],
                           brick[2], t);
              end
            end else begin
              longint dt;
              longint least;
              least = DT_LIMIT;
              for (int a = 0; a < 3; a++) begin
                dt = cell_exit_dt(p[a], ray.direction[a], ray.reciprocal[a], level);
                if (dt < least)
                  least = dt;
              end
              exits++;
              if (trace)
                $display("  model: ray %0d empty child %0d at level %0d, t 0x%05h + 0x%0h + 1", ray.id, child, level, t,
                         least);
              t = saturate_t(t + least + 1);
              break;
            end
          end
        end else begin
          longint v[3];
          longint distances[8];
          longint weights[8];
          longint dx[4];
          longint dy[2];
          longint distance;
          longint weight;
          longint fraction[3];
          longint first_brick;
          bit across;

          for (int a = 0; a < 3; a++)
            v[a] = p[a] >>> 10;

          // Leave sampling when the brick changes
          if ((v[0] >> 2) != brick[0] || (v[1] >> 2) != brick[1] || (v[2] >> 2) != brick[2]) begin
            sampling = 0;
            continue;
          end

          // Gather the eight voxels
          samples++;
          last_sample_t = t;
          across = 0;
          first_brick = -1;
          for (int e = 0; e < 8; e++) begin
            longint u[3];
            rcu_lookup found;
            bit [23:0] voxel;
            u[0] = v[0] + (e & 1);
            u[1] = v[1] + ((e >> 1) & 1);
            u[2] = v[2] + ((e >> 2) & 1);
            distances[e] = 0;
            weights[e] = 0;
            if (u[0] >= VOLUME_VOXELS || u[1] >= VOLUME_VOXELS || u[2] >= VOLUME_VOXELS)
              continue;
            if ((u[0] >> 2) != brick[0] || (u[1] >> 2) != brick[1] || (u[2] >> 2) != brick[2])
              across = 1;
            found = lookup_voxel(u[0], u[1], u[2]);
            foreach (found.blocks[i])
              note_block(found.blocks[i] << 8);
            if (found.error) begin
              if (trace)
                $display("  model: ray %0d error on the path of voxel (%0d %0d %0d) at t 0x%05h", ray.id, u[0], u[1],
                         u[2], t);
              return make_record(ray.id, STATUS_ERROR, 0, 0, 0);
            end
            if (!found.observed)
              continue;
            voxel = read_voxel(found, u[0], u[1], u[2]);
            distances[e] = longint'($signed(voxel[15:0]));
            weights[e] = longint'(voxel[23:16]);
          end
          if (across)
            gathers_across++;

          // Interpolate
          for (int a = 0; a < 3; a++)
            fraction[a] = longint'(p[a][9:2]);
          for (int yz = 0; yz < 4; yz++)
            dx[yz] = lerp(distances[2 * yz], distances[2 * yz + 1], fraction[0]);
          for (int z = 0; z < 2; z++)
            dy[z] = lerp(dx[2 * z], dx[2 * z + 1], fraction[1]);
          distance = lerp(dy[0], dy[1], fraction[2]);
          weight = weights[0];
          for (int e = 1; e < 8; e++)
            if (weights[e] < weight)
              weight = weights[e];
          if (trace)
            $display("  model: ray %0d sample t 0x%05h voxel (%0d %0d %0d) D %0d W %0d", ray.id, t, v[0], v[1], v[2],
                     distance, weight);

          // Crossing test
          if (have_previous && t_previous == t - step && d_previous > 0 && w_previous >= weight_floor &&
              distance <= 0 && weight >= weight_floor) begin
            longint depth;
            depth = crossing_depth(t_previous, d_previous, distance, volume.step_shift);
            if (trace)
              $display("  model: ray %0d hit depth 0x%05h", ray.id, depth);
            return make_record(ray.id, STATUS_HIT, depth, distance, weight);
          end
          have_previous = 1;
          t_previous = t;
          d_previous = distance;
          w_previous = weight;
          t = saturate_t(t + step);
        end
      end
    endfunction
  endclass

endpackage
