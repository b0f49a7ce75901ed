// Procedural octree scenes
package rcu_scene_pkg;
  import rcu_model_pkg::*;

  // Random numbers that repeat in every simulator
  class rcu_random;
    longint unsigned state;

    // Spread the seed with splitmix64 so that close seeds give unrelated streams
    function new(longint unsigned seed);
      longint unsigned mixed;
      mixed = seed + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = mixed ^ (mixed >> 31);
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      longint unsigned value;
      if (count <= 1)
        return 0;
      value = (next() >> 11) % longint'(count);
      return int'(value);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real unit();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real between(real low, real high);
      return low + (high - low) * unit();
    endfunction
  endclass

  // Signed distance scene in a sparse octree
  class rcu_scene;
    rcu_random random;
    rcu_memory memory;
    rcu_volume_t volume;

    // Shape
    int region_low[3];
    int region_size;
    real sphere_x[$];
    real sphere_y[$];
    real sphere_z[$];
    real sphere_radius[$];
    bit has_plane;
    real plane_normal[3];
    real plane_offset;
    real band;
    real distance_scale;
    int bound_divider;
    int zero_weight_per_mille;
    int low_weight_per_mille;
    int pointer_gap_pct;
    int bound_noise_pct;
    int distance_noise;

    // Tree
    int brick_keys[$];
    bit brick_set[int];
    longint brick_pointer[int];
    int brick_bound[int];
    bit node_present[int];
    longint node_pointer[int];
    int node_keys[$];
    int node_level_of[int];
    int node_count;

    function new(longint unsigned seed);
      random = new(seed);
      memory = new();
      volume = volume_reset();
      region_size = 48;
      for (int a = 0; a < 3; a++)
        region_low[a] = 400;
      has_plane = 0;
      band = 5.0;
      distance_scale = 256.0;
      bound_divider = 64;
      zero_weight_per_mille = 5;
      low_weight_per_mille = 10;
      pointer_gap_pct = 10;
      bound_noise_pct = 0;
      distance_noise = 0;
      node_count = 0;
    endfunction

    static function int pack_key(longint x, longint y, longint z);
      return int'((x << 16) | (y << 8) | z);
    endfunction

    static function int node_key(int level, longint x, longint y, longint z);
      return (level << 24) | pack_key(x, y, z);
    endfunction

    function void add_sphere(real x, real y, real z, real radius);
      sphere_x.push_back(x);
      sphere_y.push_back(y);
      sphere_z.push_back(z);
      sphere_radius.push_back(radius);
    endfunction

    // Plane through a point, inside on the side the normal points away from
    function void set_plane(real nx, real ny, real nz, real px, real py, real pz);
      real length;
      length = $sqrt(nx * nx + ny * ny + nz * nz);
      plane_normal[0] = nx / length;
      plane_normal[1] = ny / length;
      plane_normal[2] = nz / length;
      plane_offset = plane_normal[0] * px + plane_normal[1] * py + plane_normal[2] * pz;
      has_plane = 1;
    endfunction

    function real sdf(real x, real y, real z);
      real best;
      best = 1.0e9;
      foreach (sphere_radius[i]) begin
        real dx;
        real dy;
        real dz;
        real distance;
        dx = x - sphere_x[i];
        dy = y - sphere_y[i];
        dz = z - sphere_z[i];
        distance = $sqrt(dx * dx + dy * dy + dz * dz) - sphere_radius[i];
        if (distance < best)
          best = distance;
      end
      if (has_plane) begin
        real distance;
        distance = plane_normal[0] * x + plane_normal[1] * y + plane_normal[2] * z - plane_offset;
        if (distance < best)
          best = distance;
      end
      return best;
    endfunction

    // Outward normal of the surface nearest a point, by differences
    function void normal_at(real x, real y, real z, output real n[3]);
      real g[3];
      real length;
      g[0] = sdf(x + 0.25, y, z) - sdf(x - 0.25, y, z);
      g[1] = sdf(x, y + 0.25, z) - sdf(x, y - 0.25, z);
      g[2] = sdf(x, y, z + 0.25) - sdf(x, y, z - 0.25);
      length = $sqrt(g[0] * g[0] + g[1] * g[1] + g[2] * g[2]);
      if (length < 1.0e-6) begin
        g[0] = 1.0;
        length = 1.0;
      end
      for (int a = 0; a < 3; a++)
        n[a] = g[a] / length;
    endfunction

    function bit [23:0] voxel_value(int x, int y, int z);
      real s;
      int distance;
      int weight;
      int draw;
      s = sdf(real'(x), real'(y), real'(z));
      if (s > band)
        s = band;
      if (s < -band)
        s = -band;
      distance = int'(s * distance_scale);
      if (distance_noise > 0)
        distance += random.range(-distance_noise, distance_noise);
      if (distance > 32767)
        distance = 32767;
      if (distance < -32768)
        distance = -32768;
      draw = random.below(1000);
      if (draw < zero_weight_per_mille)
        weight = 0;
      else if (draw < zero_weight_per_mille + low_weight_per_mille)
        weight = random.range(1, 15);
      else
        weight = random.range(40, 255);
      return {weight[7:0], distance[15:0]};
    endfunction

    // Place the volume in memory
    function void place(longint node_base, longint brick_base, longint root_ptr, int step_shift, int min_weight,
                        int cull_bound);
      volume.node_base = node_base;
      volume.brick_base = brick_base;
      volume.root_ptr = root_ptr;
      volume.step_shift = step_shift;
      volume.min_weight = min_weight;
      volume.cull_bound = cull_bound;
    endfunction

    function void build();
      int brick_low[3];
      int brick_high[3];
      int level_keys[8][$];
      longint next_node;
      longint next_brick;
      int subtree_bound[int];

      memory.clear();
      brick_keys.delete();
      brick_set.delete();
      brick_pointer.delete();
      brick_bound.delete();
      node_present.delete();
      node_pointer.delete();
      node_keys.delete();
      node_level_of.delete();

      // Find bricks near the surface
      for (int a = 0; a < 3; a++) begin
        brick_low[a] = region_low[a] / 4;
        brick_high[a] = (region_low[a] + region_size) / 4;
        if (brick_high[a] > 256)
          brick_high[a] = 256;
      end
      for (int bx = brick_low[0]; bx < brick_high[0]; bx++)
        for (int by = brick_low[1]; by < brick_high[1]; by++)
          for (int bz = brick_low[2]; bz < brick_high[2]; bz++) begin
            real centre;
            centre = sdf(4.0 * bx + 1.5, 4.0 * by + 1.5, 4.0 * bz + 1.5);
            if (centre < band + 2.7 && centre > -band - 2.7) begin
              brick_keys.push_back(pack_key(bx, by, bz));
              brick_set[pack_key(bx, by, bz)] = 1'b1;
            end
          end

      // Mark every node above a brick
      foreach (brick_keys[i]) begin
        longint b[3];
        b[0] = (brick_keys[i] >> 16) & 255;
        b[1] = (brick_keys[i] >> 8) & 255;
        b[2] = brick_keys[i] & 255;
        for (int level = 0; level < 8; level++)
          node_present[node_key(level, b[0] >> (8 - level), b[1] >> (8 - level), b[2] >> (8 - level))] = 1;
      end

      // Give out pointers level by level, children of a node side by side
      next_node = volume.root_ptr + 1;
      next_brick = random.range(0, 40);
      level_keys[0].push_back(node_key(0, 0, 0, 0));
      node_pointer[node_key(0, 0, 0, 0)] = volume.root_ptr;
      for (int level = 0; level < 8; level++) begin
        for (int i = 0; i < level_keys[level].size(); i++) begin
          int key;
          longint n[3];
          key = level_keys[level][i];
          n[0] = (key >> 16) & 255;
          n[1] = (key >> 8) & 255;
          n[2] = key & 255;
          if (random.chance(pointer_gap_pct)) begin
            next_node += random.range(1, 3);
            next_brick += random.range(1, 3);
          end
          for (int c = 0; c < 8; c++) begin
            longint child[3];
            child[0] = (n[0] << 1) | (c & 1);
            child[1] = (n[1] << 1) | ((c >> 1) & 1);
            child[2] = (n[2] << 1) | ((c >> 2) & 1);
            if (level < 7) begin
              int child_key;
              child_key = node_key(level + 1, child[0], child[1], child[2]);
              if (node_present.exists(child_key)) begin
                node_pointer[child_key] = next_node;
                next_node++;
                level_keys[level + 1].push_back(child_key);
              end
            end else begin
              int child_key;
              child_key = pack_key(child[0], child[1], child[2]);
              if (node_present.exists(node_key(7, n[0], n[1], n[2])) && brick_known(child_key)) begin
                brick_pointer[child_key] = next_brick;
                next_brick++;
              end
            end
          end
        end
      end

      // Fill the bricks
      foreach (brick_pointer[key]) begin
        longint b[3];
        bit [255:0] records[8];
        int least;
        b[0] = (key >> 16) & 255;
        b[1] = (key >> 8) & 255;
        b[2] = key & 255;
        least = 1 << 30;
        for (int k = 0; k < 8; k++)
          records[k] = '0;
        for (int local_index = 0; local_index < 64; local_index++) begin
          int lx;
          int ly;
          int lz;
          int record;
          int parity;
          bit [23:0] voxel;
          int magnitude;
          lx = local_index & 3;
          ly = (local_index >> 2) & 3;
          lz = (local_index >> 4) & 3;
          voxel = voxel_value(int'(4 * b[0]) + lx, int'(4 * b[1]) + ly, int'(4 * b[2]) + lz);
          magnitude = int'($signed(voxel[15:0]));
          if (magnitude < 0)
            magnitude = -magnitude;
          if (magnitude < least)
            least = magnitude;
          record = (lx >> 1) + 2 * (ly >> 1) + 4 * (lz >> 1);
          parity = (lx & 1) + 2 * (ly & 1) + 4 * (lz & 1);
          records[record][24 * parity +: 24] = voxel;
        end
        brick_bound[key] = least / bound_divider > 255 ? 255 : least / bound_divider;
        for (int k = 0; k < 8; k++)
          memory.write_record(volume.brick_base + 256 * brick_pointer[key] + 32 * k, records[k]);
      end

      // Bounds from the leaves up
      for (int level = 7; level >= 0; level--) begin
        for (int i = 0; i < level_keys[level].size(); i++) begin
          int key;
          longint n[3];
          int least;
          key = level_keys[level][i];
          n[0] = (key >> 16) & 255;
          n[1] = (key >> 8) & 255;
          n[2] = key & 255;
          least = 255;
          for (int c = 0; c < 8; c++) begin
            int child_key;
            longint child[3];
            child[0] = (n[0] << 1) | (c & 1);
            child[1] = (n[1] << 1) | ((c >> 1) & 1);
            child[2] = (n[2] << 1) | ((c >> 2) & 1);
            if (level < 7)
              child_key = node_key(level + 1, child[0], child[1], child[2]);
            else
              child_key = pack_key(child[0], child[1], child[2]);
            if (level < 7 && subtree_bound.exists(child_key) && subtree_bound[child_key] < least)
              least = subtree_bound[child_key];
            if (level == 7 && brick_bound.exists(child_key) && brick_bound[child_key] < least)
              least = brick_bound[child_key];
          end
          subtree_bound[key] = least;
        end
      end

      // Write the nodes
      for (int level = 0; level < 8; level++) begin
        for (int i = 0; i < level_keys[level].size(); i++) begin
          int key;
          longint n[3];
          bit [127:0] node;
          bit [7:0] valid;
          longint first_child;
          key = level_keys[level][i];
          n[0] = (key >> 16) & 255;
          n[1] = (key >> 8) & 255;
          n[2] = key & 255;
          node = '0;
          node[15:0] = random.next();
          valid = '0;
          first_child = -1;
          for (int c = 0; c < 8; c++) begin
            int child_key;
            longint child[3];
            longint pointer;
            bit present;
            child[0] = (n[0] << 1) | (c & 1);
            child[1] = (n[1] << 1) | ((c >> 1) & 1);
            child[2] = (n[2] << 1) | ((c >> 2) & 1);
            present = 0;
            if (level < 7) begin
              child_key = node_key(level + 1, child[0], child[1], child[2]);
              if (node_pointer.exists(child_key)) begin
                present = 1;
                pointer = node_pointer[child_key];
                node[56 + 8 * c +: 8] = subtree_bound[child_key];
              end
            end else begin
              child_key = pack_key(child[0], child[1], child[2]);
              if (brick_pointer.exists(child_key)) begin
                present = 1;
                pointer = brick_pointer[child_key];
                node[56 + 8 * c +: 8] = brick_bound[child_key];
              end
            end
            // Bounds need not be true: some cull a child that holds the surface
            if (present && level >= 5 && random.chance(bound_noise_pct))
              node[56 + 8 * c +: 8] = random.next();
            if (present) begin
              valid[c] = 1'b1;
              if (first_child < 0)
                first_child = pointer;
            end else begin
              node[56 + 8 * c +: 8] = random.next();
            end
          end
          node[39:16] = first_child < 0 ? random.next() : first_child;
          node[47:40] = valid;
          node[55:48] = level == 7 ? valid : 8'h00;
          memory.write_word(volume.node_base + 16 * node_pointer[key], node);
          node_keys.push_back(key);
          node_level_of[key] = level;
        end
      end
      node_count = node_keys.size();
    endfunction

    function bit brick_known(int key);
      return brick_set.exists(key);
    endfunction

    function longint node_address(int key);
      return volume.node_base + 16 * node_pointer[key];
    endfunction

    function longint brick_address(int key);
      return volume.brick_base + 256 * brick_pointer[key];
    endfunction

    function int brick_count();
      return brick_pointer.size();
    endfunction

    // Rays
    function void clip(rcu_ray ray);
      for (int guard = 0; guard < 64; guard++) begin
        bit contained;
        contained = 1;
        for (int a = 0; a < 3; a++) begin
          longint p;
          p = position(ray.origin[a], ray.direction[a], ray.t_end);
          if (p < 0 || p >= POS_LIMIT)
            contained = 0;
        end
        if (contained || ray.t_end <= ray.t_start)
          return;
        ray.t_end = ray.t_start + (ray.t_end - ray.t_start) * 7 / 8;
      end
    endfunction

    function void set_direction(rcu_ray ray, real d[3]);
      real length;
      length = $sqrt(d[0] * d[0] + d[1] * d[1] + d[2] * d[2]);
      for (int a = 0; a < 3; a++) begin
        longint q;
        q = longint'(d[a] / length * 32767.0);
        if (q > 32767)
          q = 32767;
        if (q < -32767)
          q = -32767;
        ray.direction[a] = q;
      end
      ray.set_reciprocals();
    endfunction

    function void set_origin(rcu_ray ray, real o[3]);
      for (int a = 0; a < 3; a++) begin
        real v;
        v = o[a];
        if (v < 0.0)
          v = 0.0;
        if (v > 1023.99)
          v = 1023.99;
        ray.origin[a] = longint'(v * 1024.0);
        if (ray.origin[a] > 64'hFFFFF)
          ray.origin[a] = 64'hFFFFF;
      end
    endfunction

    // A point on the surface contained the region
    function void surface_point(output real p[3]);
      for (int attempt = 0; attempt < 200; attempt++) begin
        real q[3];
        for (int a = 0; a < 3; a++)
          q[a] = real'(region_low[a]) + 2.0 + random.unit() * real'(region_size - 4);
        // Walk to the surface along the gradient
        for (int i = 0; i < 12; i++) begin
          real n[3];
          real s;
          s = sdf(q[0], q[1], q[2]);
          normal_at(q[0], q[1], q[2], n);
          for (int a = 0; a < 3; a++)
            q[a] -= s * n[a];
        end
        if (sdf(q[0], q[1], q[2]) < 0.05 && sdf(q[0], q[1], q[2]) > -0.05 &&
            q[0] > region_low[0] + 1 && q[0] < region_low[0] + region_size - 1 &&
            q[1] > region_low[1] + 1 && q[1] < region_low[1] + region_size - 1 &&
            q[2] > region_low[2] + 1 && q[2] < region_low[2] + region_size - 1) begin
          p = q;
          return;
        end
      end
      for (int a = 0; a < 3; a++)
        p[a] = real'(region_low[a]) + real'(region_size) / 2.0;
    endfunction

    // A ray from outside aimed at the surface
    function rcu_ray aimed_ray(int unsigned id, real reach_low, real reach_high, real beyond_low, real beyond_high);
      rcu_ray ray;
      real target[3];
      real n[3];
      real d[3];
      real o[3];
      real reach;
      ray = new();
      ray.id = id;
      surface_point(target);
      normal_at(target[0], target[1], target[2], n);
      for (int attempt = 0; attempt < 50; attempt++) begin
        real dot;
        for (int a = 0; a < 3; a++)
          d[a] = random.between(-1.0, 1.0);
        dot = d[0] * n[0] + d[1] * n[1] + d[2] * n[2];
        if (dot < -0.3 * $sqrt(d[0] * d[0] + d[1] * d[1] + d[2] * d[2]))
          break;
        if (attempt == 49)
          for (int a = 0; a < 3; a++)
            d[a] = -n[a];
      end
      set_direction(ray, d);
      reach = random.between(reach_low, reach_high);
      for (int a = 0; a < 3; a++)
        o[a] = target[a] - real'(ray.direction[a]) / 32768.0 * reach;
      set_origin(ray, o);
      ray.t_start = random.chance(20) ? longint'(random.between(0.0, reach / 2.0) * 256.0) : 0;
      ray.t_end = longint'((reach + random.between(beyond_low, beyond_high)) * 256.0);
      clip(ray);
      return ray;
    endfunction

    // A pixel of a pinhole camera at eye looking at look
    function rcu_ray camera_ray(int unsigned id, real eye[3], real look[3], int column, int row, int columns, int rows,
                                real spread);
      rcu_ray ray;
      real forward[3];
      real right[3];
      real up[3];
      real d[3];
      real length;
      real u;
      real v;
      ray = new();
      ray.id = id;
      for (int a = 0; a < 3; a++)
        forward[a] = look[a] - eye[a];
      length = $sqrt(forward[0] * forward[0] + forward[1] * forward[1] + forward[2] * forward[2]);
      for (int a = 0; a < 3; a++)
        forward[a] /= length;
      right[0] = forward[1];
      right[1] = -forward[0];
      right[2] = 0.0;
      if (right[0] * right[0] + right[1] * right[1] < 1.0e-6) begin
        right[0] = 1.0;
        right[1] = 0.0;
      end
      up[0] = right[1] * forward[2] - right[2] * forward[1];
      up[1] = right[2] * forward[0] - right[0] * forward[2];
      up[2] = right[0] * forward[1] - right[1] * forward[0];
      u = ((real'(column) + 0.5) / real'(columns) - 0.5) * spread;
      v = ((real'(row) + 0.5) / real'(rows) - 0.5) * spread;
      for (int a = 0; a < 3; a++)
        d[a] = forward[a] + u * right[a] + v * up[a];
      set_direction(ray, d);
      set_origin(ray, eye);
      ray.t_start = 0;
      ray.t_end = longint'((length + real'(region_size)) * 256.0);
      clip(ray);
      return ray;
    endfunction

    // A ray from anywhere in the region, in any direction
    function rcu_ray wander_ray(int unsigned id, real length_low, real length_high);
      rcu_ray ray;
      real d[3];
      real o[3];
      ray = new();
      ray.id = id;
      for (int a = 0; a < 3; a++) begin
        d[a] = random.between(-1.0, 1.0);
        o[a] = real'(region_low[a]) + random.unit() * real'(region_size);
      end
      set_direction(ray, d);
      set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = longint'(random.between(length_low, length_high) * 256.0);
      clip(ray);
      return ray;
    endfunction

    // A ray along one axis with the other two coordinates at brick corners
    function rcu_ray corner_ray(int unsigned id, int axis, bit negative);
      rcu_ray ray;
      real o[3];
      real d[3];
      ray = new();
      ray.id = id;
      for (int a = 0; a < 3; a++) begin
        d[a] = a == axis ? (negative ? -1.0 : 1.0) : 0.0;
        o[a] = real'(4 * ((region_low[a] + 4 + random.below(region_size - 8)) / 4) + 3) + random.between(0.05, 0.95);
      end
      o[axis] = negative ? real'(region_low[axis] + region_size) - 0.5 : real'(region_low[axis]) + 0.5;
      set_direction(ray, d);
      set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = longint'(real'(region_size - 1) * 256.0);
      clip(ray);
      return ray;
    endfunction

    // Same as corner_ray, but diagonal through brick corners
    function rcu_ray diagonal_ray(int unsigned id);
      rcu_ray ray;
      real o[3];
      real d[3];
      ray = new();
      ray.id = id;
      for (int a = 0; a < 3; a++) begin
        d[a] = random.chance(50) ? 1.0 : -1.0;
        o[a] = real'(region_low[a]) + real'(region_size) / 2.0 + random.between(-6.0, 6.0);
        o[a] = real'(4 * int'(o[a] / 4.0) + 3) + 0.6;
      end
      for (int a = 0; a < 3; a++)
        o[a] -= d[a] * real'(region_size) / 3.0;
      set_direction(ray, d);
      set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = longint'(real'(region_size) * 256.0);
      clip(ray);
      return ray;
    endfunction
  endclass

endpackage
