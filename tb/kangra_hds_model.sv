// ============================================================================
// kangra_hds_model.sv : reference model of frames, pages and messages
// ============================================================================

`timescale 1ns/1ps

package kangra_hds_model_pkg;

  import kangra_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Page places
  // ---------------------------------------------------------------------------
  localparam int PAGE_HOST     = 0;   // with the host, free to post
  localparam int PAGE_QUEUED   = 1;   // post word waiting at the host link
  localparam int PAGE_POOL     = 2;   // posted, in pool order
  localparam int PAGE_RETURNED = 3;   // given back by a frame, order unknown
  localparam int PAGE_MAYBE    = 4;   // post cut by a host reset, may be lost
  localparam int PAGE_FRAME    = 5;   // written by a frame in flight

  localparam int VALUE_EXACT   = 0;
  localparam int VALUE_RANGE   = 1;

  typedef struct {
    logic [127:0] descriptor;
    int           value_check;
    longint       low;
    longint       high;
  } config_expect_t;

  // ---------------------------------------------------------------------------
  // Host link item
  // ---------------------------------------------------------------------------
  class host_item;
    logic [63:0] word;
    tb_frame     frame;
    bit          bad_ack;
    bit          expect_drop;
    int          pool;
    int          page;

    function new(logic [63:0] word_in);
      word = word_in;
      frame = null;
      bad_ack = 0;
      expect_drop = 0;
      pool = -1;
      page = -1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  class kangra_hds_model;

    int          epoch;
    int          next_serial;

    // Frames of the current epoch
    tb_frame     frames[$];
    tb_frame     group_pending[8][$];
    tb_frame     write_pending[$];
    tb_frame     tag_owner[int];
    int          tag_generation[int];
    int          tag_mark[int];
    int          tag_steps[int];
    int          invisible_count;

    // Pages
    int          page_state[int];
    int          page_pool[int];
    tb_frame     page_frame[int];
    int          pool_order[8][$];   // posted pages, taken in any order
    int          host_free[8][$];
    int          pages_created[8];
    int          outstanding[8];

    // Host link
    host_item    host_queue[$];
    tb_frame     uncertain_acks[$];
    realtime     bad_ack_times[$];
    int          ack_drop_uncertain;
    int          post_drops;

    // Tables and counters
    int          queue_group[64];
    int          queue_pool[64];
    int          pool_offset[8];
    bit          table_changed;
    longint      count_frames;
    longint      count_errors;
    config_expect_t config_expected[$];

    // Credits, kept by the consumer
    longint      granted[8];
    longint      received[8];
    bit          starved[8];
    longint      group_notify_cycle[8];
    longint      group_complete_cycle[8];

    // Statistics
    int          notifications;
    int          completions;
    int          poisons;
    int          cancels;
    int          config_responses;
    int          acks_sent;
    int          bursts;
    int          worst_latency;
    bit          measure_latency;
    bit          revised_ordering;

    function new();
      epoch = 0;
      next_serial = 1;
      invisible_count = 0;
      for (int p = 0; p < 8; p++) begin
        pages_created[p] = 0;
        outstanding[p] = 0;
        starved[p] = 0;
        group_notify_cycle[p] = 0;
        group_complete_cycle[p] = 0;
      end
      notifications = 0;
      completions = 0;
      poisons = 0;
      cancels = 0;
      config_responses = 0;
      acks_sent = 0;
      bursts = 0;
      worst_latency = -1;
      measure_latency = 0;
      revised_ordering = 0;
      clear_core_state();
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    function void clear_core_state();
      frames.delete();
      for (int g = 0; g < 8; g++)
        group_pending[g].delete();
      write_pending.delete();
      tag_owner.delete();
      tag_generation.delete();
      tag_mark.delete();
      tag_steps.delete();
      for (int p = 0; p < 8; p++)
        pool_order[p].delete();
      for (int q = 0; q < 64; q++) begin
        queue_group[q] = q % 8;
        queue_pool[q] = q % 8;
      end
      for (int p = 0; p < 8; p++)
        pool_offset[p] = 0;
      table_changed = 0;
      count_frames = 0;
      count_errors = 0;
      bad_ack_times.delete();
      ack_drop_uncertain = 0;
      post_drops = 0;
      config_expected.delete();
      for (int g = 0; g < 8; g++) begin
        granted[g] = 0;
        received[g] = 0;
      end
    endfunction

    // Everything behind core_rst_n is lost: frames, pools, tracker, credits
    function void reset_core();
      int page;
      epoch++;
      clear_core_state();
      if (page_state.first(page)) begin
        do begin
          if (page_state[page] == PAGE_POOL || page_state[page] == PAGE_RETURNED ||
              page_state[page] == PAGE_MAYBE || page_state[page] == PAGE_FRAME)
            give_back(page);
        end while (page_state.next(page));
      end
      uncertain_acks.delete();
      for (int i = host_queue.size() - 1; i >= 0; i--)
        if (host_queue[i].word[63:62] != 2'b01)
          host_queue.delete(i);
    endfunction

    function void give_back(int page);
      int pool;
      pool = page_pool[page];
      page_state[page] = PAGE_HOST;
      page_frame.delete(page);
      outstanding[pool]--;
      host_free[pool].push_back(page);
    endfunction

    // -------------------------------------------------------------------------
    // Host pages
    // -------------------------------------------------------------------------
    function int take_host_page(int pool);
      int page;
      if (host_free[pool].size() > 0) begin
        page = host_free[pool].pop_front();
      end else begin
        page = page_number(pool, pages_created[pool]);
        pages_created[pool]++;
        page_pool[page] = pool;
      end
      return page;
    endfunction

    function void queue_post(int pool, int page);
      host_item item;
      logic [63:0] word;
      word = post_word(pool, page);
      item = new(word);
      item.pool = pool;
      item.page = page;
      page_state[page] = PAGE_QUEUED;
      page_pool[page] = pool;
      outstanding[pool]++;
      host_queue.push_back(item);
    endfunction

    // One post more than the pool can hold, to be dropped and counted
    function void queue_excess_post(int pool);
      queue_post(pool, take_host_page(pool));
      host_queue[host_queue.size() - 1].expect_drop = 1;
    endfunction

    function void refill_pools();
      for (int p = 0; p < 8; p++)
        while (outstanding[p] < host_pages_target[p])
          queue_post(p, take_host_page(p));
    endfunction

    function void queue_ack(tb_frame frame);
      host_item item;
      logic [63:0] word;
      word = ack_word(frame.tag, frame.generation);
      item = new(word);
      item.frame = frame;
      host_queue.push_back(item);
    endfunction

    function void queue_bad_ack(int tag, int generation);
      host_item item;
      logic [63:0] word;
      word = ack_word(tag, generation);
      item = new(word);
      item.bad_ack = 1;
      host_queue.push_back(item);
    endfunction

    function void queue_junk();
      host_item item;
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[63:62] = ($urandom_range(1, 0) == 1) ? 2'b11 : 2'b00;
      item = new(word);
      host_queue.push_back(item);
    endfunction

    function void return_pages(tb_frame frame);
      foreach (frame.pages[i])
        if (page_state[frame.pages[i]] == PAGE_FRAME && page_frame[frame.pages[i]] == frame)
          page_state[frame.pages[i]] = PAGE_RETURNED;
    endfunction

    // A word taken by hlink_ready
    function void host_accept(host_item item);
      if (item.word[63:62] == 2'b01) begin
        if (page_state[item.page] != PAGE_QUEUED)
          fail($sformatf("testbench: page %h posted from place %0d", item.page, page_state[item.page]));
        if (core_in_reset) begin
          give_back(item.page);
        end else if (item.expect_drop) begin
          give_back(item.page);
          post_drops++;
        end else begin
          page_state[item.page] = PAGE_POOL;
          pool_order[item.pool].push_back(item.page);
        end
      end else if (item.word[63:62] == 2'b10) begin
        acks_sent++;
        if (core_in_reset) begin
          // lost with the core state
        end else if (item.bad_ack || item.frame.epoch != epoch) begin
          item.bad_ack = 1;
          bad_ack_times.push_back($realtime);
        end else begin
          if (item.frame.acknowledged)
            ack_drop_uncertain++;
          item.frame.acknowledged = 1;
          return_pages(item.frame);
        end
      end
    endfunction

    // The word taken at the edge where a host reset lowers hlink_ready may be
    // lost. An acknowledgment is then counted as given and sent once more.
    function void host_discarded(host_item item);
      note($sformatf("word %h taken at the first edge of a host reset, which may be lost", item.word));
      if (item.word[63:62] == 2'b01) begin
        if (core_in_reset)
          give_back(item.page);
        else
          page_state[item.page] = PAGE_MAYBE;
      end else if (item.word[63:62] == 2'b10) begin
        acks_sent++;
        if (core_in_reset) begin
          // lost with the core state
        end else if (item.bad_ack || item.frame.epoch != epoch) begin
          ack_drop_uncertain++;
        end else begin
          if (item.frame.acknowledged)
            ack_drop_uncertain++;
          item.frame.acknowledged = 1;
          item.frame.ack_uncertain = 1;
          uncertain_acks.push_back(item.frame);
          return_pages(item.frame);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // MAC stream
    // -------------------------------------------------------------------------
    function void first_beat(tb_frame frame);
      if (frame.is_config) begin
        config_packet(frame);
        return;
      end
      frame.epoch = epoch;
      frame.group = queue_group[frame.queue];
      frame.pool = queue_pool[frame.queue];
      frame.offset = pool_offset[frame.pool];
      frame.overlength = frame.data.size() > 9216;
      frame.length = frame.overlength ? 9216 : frame.data.size();
      frame.header_length = parse_header_length(frame.data, frame.length);
      frame.payload_length = frame.length - frame.header_length;
      frame.header_beat = (frame.header_length - 1) / 64;
      frame.bursts_expected = 0;
      while (frame.bursts_expected < 3 && frame.region_bytes(frame.bursts_expected) > 0)
        frame.bursts_expected++;
      count_frames++;
      frames.push_back(frame);
      group_pending[frame.group].push_back(frame);
      if (frame.payload_length > 0)
        write_pending.push_back(frame);
      frame.invisible_mark = invisible_count;
      if (frame.error() && frame.payload_length == 0)
        invisible_count++;
    endfunction

    function void beat(tb_frame frame, int index);
      if (frame.is_config)
        return;
      if (index == frame.header_beat)
        frame.header_cycle = core_cycle;
    endfunction

    function void last_beat(tb_frame frame, int index);
      if (frame.is_config)
        return;
      frame.ended = 1;
      frame.last_cycle = core_cycle;
      if (frame.error()) begin
        count_errors++;
        if (index <= frame.header_beat || starved[frame.group])
          frame.must_cancel = 1;
      end
      if (frame.payload_length == 0)
        frame.writes_done = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration packets
    // -------------------------------------------------------------------------
    function void config_packet(tb_frame frame);
      config_expect_t expect_item;
      logic [127:0] descriptor;
      int opcode;
      int index;
      int value;
      longint result;

      opcode = frame.data[0];
      index = frame.data[1];
      value = frame.data[2];
      descriptor = '0;
      descriptor[3:0] = 4'd4;
      descriptor[6:4] = 3'(frame.data[3]);
      descriptor[27:20] = 8'(opcode);
      descriptor[35:28] = 8'(index);
      descriptor[99:68] = {frame.data[7], frame.data[6], frame.data[5], frame.data[4]};
      expect_item.value_check = VALUE_EXACT;
      expect_item.low = 0;
      expect_item.high = 0;
      result = value;

      if ((opcode == 1 && index > 63) || (opcode == 2 && index > 7) || (opcode == 3 && index > 3) ||
          opcode < 1 || opcode > 3) begin
        opcode = 0;
        result = 0;
      end
      case (opcode)
        1: begin
          queue_group[index] = (value >> 4) & 7;
          queue_pool[index] = value & 7;
          table_changed = 1;
        end
        2: begin
          pool_offset[index] = (value & 7) * 64;
        end
        3: begin
          case (index)
            0: result = count_frames;
            1: result = count_errors;
            2: begin
              expect_item.value_check = VALUE_RANGE;
              expect_item.low = 0;
              foreach (bad_ack_times[i])
                if (bad_ack_times[i] < $realtime - 50.0)
                  expect_item.low++;
              expect_item.high = bad_ack_times.size() + ack_drop_uncertain;
            end
            default: result = post_drops;
          endcase
        end
        default: ;
      endcase
      descriptor[67:36] = 32'(result);
      expect_item.descriptor = descriptor;
      config_expected.push_back(expect_item);
    endfunction

    // -------------------------------------------------------------------------
    // Tags
    // -------------------------------------------------------------------------
    function bit entry_may_be_free(tb_frame frame);
      if (!frame.ended || !frame.writes_done)
        return 0;
      if (!frame.error())
        return frame.completed;
      if (frame.notified || frame.poisoned)
        return frame.poisoned && frame.acknowledged;
      return 1;
    endfunction

    function void mark_cancelled(tb_frame frame, string reason);
      if (frame.cancelled)
        return;
      if (frame.notified)
        fail($sformatf("%s was notified, yet %s", frame.describe(), reason));
      if (frame.must_notify)
        fail($sformatf("%s was cancelled, although its notification had been committed", frame.describe()));
      frame.cancelled = 1;
      cancels++;
    endfunction

    function void assign_tag(tb_frame frame, int tag);
      tb_frame previous;
      if (frame.tag_known) begin
        if (frame.tag != tag)
          fail($sformatf("%s carries tag %0d, earlier tag %0d", frame.describe(), tag, frame.tag));
        return;
      end
      if (tag_owner.exists(tag)) begin
        previous = tag_owner[tag];
        if (previous != frame) begin
          if (!entry_may_be_free(previous))
            fail($sformatf("tag %0d given to %s while %s still holds it", tag, frame.describe(), previous.describe()));
          if (previous.error() && !previous.notified && !previous.poisoned)
            mark_cancelled(previous, "its tag was reused");
        end
      end
      tag_owner[tag] = frame;
      if (tag_steps.exists(tag))
        tag_steps[tag]++;
      frame.tag = tag;
      frame.tag_known = 1;
    endfunction

    function void check_generation(tb_frame frame, int generation);
      int tag;
      tag = frame.tag;
      if (tag_generation.exists(tag) && tag_mark[tag] == frame.invisible_mark &&
          generation != ((tag_generation[tag] + tag_steps[tag]) % 16))
        fail($sformatf("%s has generation %0d, tag %0d had %0d %0d allocations before", frame.describe(),
                       generation, tag, tag_generation[tag], tag_steps[tag]));
      tag_generation[tag] = generation;
      tag_mark[tag] = frame.invisible_mark;
      tag_steps[tag] = 0;
      frame.generation = generation;
    endfunction

    // -------------------------------------------------------------------------
    // Write master
    // -------------------------------------------------------------------------
    function tb_frame write_address(int id, logic [63:0] address, int length, int size, int burst_type,
                                    output int region);
      tb_frame frame;
      int page;
      int place;

      region = 0;
      if (write_pending.size() == 0) begin
        fail($sformatf("write burst id %0d address %h with no payload pending", id, address));
        return null;
      end
      frame = write_pending[0];
      region = frame.bursts_issued;

      if (size != 6 || burst_type != 1)
        fail($sformatf("%s burst %0d: size %0d, type %0d", frame.describe(), region, size, burst_type));
      if (address[63:40] != 0 || address[5:0] != 0)
        fail($sformatf("%s burst %0d: address %h", frame.describe(), region, address));
      if (address[11:0] != frame.region_offset(region))
        fail($sformatf("%s burst %0d: page offset %0d, expected %0d", frame.describe(), region,
                       address[11:0], frame.region_offset(region)));
      if (length != (frame.region_bytes(region) + 63) / 64 - 1)
        fail($sformatf("%s burst %0d: length %0d, expected %0d", frame.describe(), region, length,
                       (frame.region_bytes(region) + 63) / 64 - 1));
      if (frame.tag_known && id != frame.tag) begin
        foreach (write_pending[i])
          if (write_pending[i].tag_known && write_pending[i].tag == id) begin
            fail($sformatf("write burst id %0d of %s came ahead of %s", id, write_pending[i].describe(),
                           frame.describe()));
            break;
          end
        fail($sformatf("%s burst %0d: id %0d", frame.describe(), region, id));
      end
      if (region == 0)
        assign_tag(frame, id);

      page = address[39:12];
      place = page_state.exists(page) ? page_state[page] : -1;
      case (place)
        PAGE_POOL: begin
          if (page_pool[page] != frame.pool)
            fail($sformatf("%s took page %h of pool %0d", frame.describe(), page, page_pool[page]));
          foreach (pool_order[frame.pool][i])
            if (pool_order[frame.pool][i] == page) begin
              pool_order[frame.pool].delete(i);
              break;
            end
        end
        PAGE_RETURNED: begin
          if (page_pool[page] != frame.pool)
            fail($sformatf("%s took page %h of pool %0d", frame.describe(), page, page_pool[page]));
          else if (!page_frame[page].writes_done)
            fail($sformatf("%s took page %h before %s had all its write responses", frame.describe(), page,
                           page_frame[page].describe()));
        end
        PAGE_MAYBE: begin
          if (page_pool[page] != frame.pool)
            fail($sformatf("%s took page %h of pool %0d", frame.describe(), page, page_pool[page]));
        end
        PAGE_FRAME: begin
          tb_frame owner;
          owner = page_frame[page];
          if (page_pool[page] != frame.pool)
            fail($sformatf("%s took page %h of pool %0d", frame.describe(), page, page_pool[page]));
          else if (!owner.error())
            fail($sformatf("%s took page %h still held by %s", frame.describe(), page, owner.describe()));
          else if (!owner.writes_done)
            fail($sformatf("%s took page %h before %s had all its write responses", frame.describe(),
                           page, owner.describe()));
          else if ((owner.notified || owner.poisoned) && !owner.acknowledged)
            fail($sformatf("%s took page %h of poisoned %s before its acknowledgment", frame.describe(), page,
                           owner.describe()));
          else if (!owner.notified && !owner.poisoned)
            mark_cancelled(owner, "its pages were reused");
        end
        default: begin
          fail($sformatf("%s took page %h, which is not in any pool (place %0d)", frame.describe(), page, place));
        end
      endcase

      // A page written after the acknowledgment goes straight back with the others
      page_state[page] = (frame.error() && frame.acknowledged) ? PAGE_RETURNED : PAGE_FRAME;
      page_frame[page] = frame;
      frame.pages.push_back(page);
      frame.bursts_issued++;
      bursts++;
      if (frame.bursts_issued == frame.bursts_expected)
        void'(write_pending.pop_front());
      return frame;
    endfunction

    function void write_beat(tb_frame frame, int region, int index, logic [511:0] data, logic [63:0] strobe,
                             bit last);
      int base;
      int beats;
      base = frame.region_start(region) + index * 64;
      beats = (frame.region_bytes(region) + 63) / 64;
      if (last != (index == beats - 1))
        fail($sformatf("%s burst %0d beat %0d: wlast %0d", frame.describe(), region, index, last));
      for (int lane = 0; lane < 64; lane++) begin
        if (base + lane < frame.payload_length) begin
          if (!strobe[lane])
            fail($sformatf("%s burst %0d beat %0d: strobe of lane %0d low", frame.describe(), region, index, lane));
          else if (data[lane*8 +: 8] !== frame.data[frame.header_length + base + lane])
            fail($sformatf("%s burst %0d beat %0d lane %0d: %h, expected %h (payload byte %0d)",
                           frame.describe(), region, index, lane, data[lane*8 +: 8],
                           frame.data[frame.header_length + base + lane], base + lane));
        end else if (strobe[lane]) begin
          fail($sformatf("%s burst %0d beat %0d: strobe of lane %0d beyond the payload", frame.describe(),
                         region, index, lane));
        end
        if (failures > 0)
          break;
      end
    endfunction

    function void write_response(tb_frame frame, int response);
      frame.responses++;
      if (response != 0)
        frame.response_error = 1;
      if (frame.responses == frame.bursts_expected)
        frame.writes_done = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Notification egress
    // -------------------------------------------------------------------------
    function bit header_matches(tb_frame frame, logic [511:0] data);
      int count;
      count = (frame.header_length < 64) ? frame.header_length : 64;
      for (int i = 0; i < count; i++)
        if (data[i*8 +: 8] !== frame.data[i])
          return 0;
      return 1;
    endfunction

    function tb_frame notification(logic [127:0] descriptor, logic [511:0] data, longint show_cycle);
      tb_frame frame;
      int group;
      group = descriptor[6:4];
      frame = null;
      while (group_pending[group].size() > 0) begin
        tb_frame head;
        head = group_pending[group][0];
        if (header_matches(head, data)) begin
          frame = head;
          void'(group_pending[group].pop_front());
          break;
        end
        if (head.ended && head.error()) begin
          mark_cancelled(head, "a later notification of its group overtook it");
          void'(group_pending[group].pop_front());
          continue;
        end
        fail($sformatf("notification in group %0d (header length %0d, first bytes %h) does not match the next %s",
                       group, descriptor[27:20], data[63:0], head.describe()));
        return null;
      end
      if (frame == null) begin
        fail($sformatf("notification in group %0d (first bytes %h) with no frame pending", group, data[63:0]));
        return null;
      end

      if (frame.must_cancel)
        fail($sformatf("%s: notification sent although its CRC error came before the commit", frame.describe()));
      if (frame.cancelled)
        fail($sformatf("%s: notification after its pages or tag were reused", frame.describe()));
      if (descriptor[7] !== 0 || descriptor[127:38] !== 0)
        fail($sformatf("%s: notification descriptor %h has bits set outside its fields", frame.describe(), descriptor));
      if (descriptor[27:20] != frame.header_length)
        fail($sformatf("%s: notification header length %0d", frame.describe(), descriptor[27:20]));
      if (descriptor[28] != (frame.header_length > 64))
        fail($sformatf("%s: two-beat flag %0d", frame.describe(), descriptor[28]));
      if (descriptor[34:29] != frame.queue)
        fail($sformatf("%s: notification queue %0d", frame.describe(), descriptor[34:29]));
      if (descriptor[37:35] != frame.pool)
        fail($sformatf("%s: notification pool %0d", frame.describe(), descriptor[37:35]));

      assign_tag(frame, descriptor[15:8]);
      check_generation(frame, descriptor[19:16]);
      frame.notified = 1;
      frame.notify_cycle = show_cycle;
      group_notify_cycle[frame.group] = core_cycle;
      frame.latency = int'(show_cycle - frame.header_cycle);
      if (measure_latency && frame.latency > worst_latency)
        worst_latency = frame.latency;
      notifications++;
      return frame;
    endfunction

    function void notification_second_beat(tb_frame frame, logic [511:0] data);
      for (int i = 64; i < frame.header_length; i++)
        if (data[(i - 64)*8 +: 8] !== frame.data[i]) begin
          fail($sformatf("%s: header byte %0d is %h, expected %h", frame.describe(), i,
                         data[(i - 64)*8 +: 8], frame.data[i]));
          break;
        end
    endfunction

    function tb_frame owner_of(logic [127:0] descriptor, string kind);
      tb_frame frame;
      int tag;
      tag = descriptor[15:8];
      if (!tag_owner.exists(tag)) begin
        fail($sformatf("%s with tag %0d, which no frame holds", kind, tag));
        return null;
      end
      frame = tag_owner[tag];
      if (descriptor[19:16] != frame.generation)
        fail($sformatf("%s for %s has generation %0d, notification had %0d", kind, frame.describe(),
                       descriptor[19:16], frame.generation));
      if (descriptor[6:4] != frame.group)
        fail($sformatf("%s for %s is in group %0d", kind, frame.describe(), descriptor[6:4]));
      if (!frame.notified)
        fail($sformatf("%s for %s ahead of its notification", kind, frame.describe()));
      return frame;
    endfunction

    function void completion(logic [127:0] descriptor);
      tb_frame frame;
      int count;
      frame = owner_of(descriptor, "completion");
      if (frame == null)
        return;
      if (frame.completed)
        fail($sformatf("second completion for %s", frame.describe()));
      if (frame.error())
        fail($sformatf("completion for %s, which had an error", frame.describe()));
      if (frame.poisoned)
        fail($sformatf("completion for poisoned %s", frame.describe()));
      if (frame.notified && !frame.notify_done)
        fail($sformatf("completion for %s inside its own notification", frame.describe()));
      if (!frame.writes_done || frame.bursts_issued != frame.bursts_expected)
        fail($sformatf("completion for %s before its write responses (%0d of %0d)", frame.describe(),
                       frame.responses, frame.bursts_expected));
      if (descriptor[33:20] != frame.payload_length)
        fail($sformatf("completion for %s: payload length %0d", frame.describe(), descriptor[33:20]));
      count = frame.pages.size();
      if (descriptor[35:34] != count)
        fail($sformatf("completion for %s: page count %0d, expected %0d", frame.describe(), descriptor[35:34], count));
      for (int i = 0; i < 3; i++) begin
        logic [27:0] page;
        page = descriptor[36 + i*28 +: 28];
        if (i < count && page != frame.pages[i])
          fail($sformatf("completion for %s: page %0d is %h, written %h", frame.describe(), i, page, frame.pages[i]));
        if (i >= count && page != 0)
          fail($sformatf("completion for %s: unused page %0d is %h", frame.describe(), i, page));
      end
      if (descriptor[7] != frame.response_error)
        fail($sformatf("completion for %s: error flag %0d", frame.describe(), descriptor[7]));
      if (descriptor[127:120] !== 0)
        fail($sformatf("completion for %s: bits set outside its fields, %h", frame.describe(), descriptor));

      check_memory(frame);
      frame.completed = 1;
      frame.complete_cycle = core_cycle;
      group_complete_cycle[frame.group] = core_cycle;
      completions++;
      foreach (frame.pages[i])
        give_back(frame.pages[i]);
    endfunction

    // The payload must still be in its pages when the completion leaves
    function void check_memory(tb_frame frame);
      for (int region = 0; region < frame.pages.size(); region++) begin
        longint line;
        int start;
        line = ((longint'(frame.pages[region]) << 12) + frame.region_offset(region)) >> 6;
        start = frame.region_start(region);
        for (int i = 0; i < frame.region_bytes(region); i++) begin
          logic [511:0] stored;
          stored = device_memory.exists(line + i / 64) ? device_memory[line + i / 64] : 'x;
          if (stored[(i % 64)*8 +: 8] !== frame.data[frame.header_length + start + i]) begin
            fail($sformatf("completion for %s: payload byte %0d in page %h is %h in memory, expected %h",
                           frame.describe(), start + i, frame.pages[region], stored[(i % 64)*8 +: 8],
                           frame.data[frame.header_length + start + i]));
            return;
          end
        end
      end
    endfunction

    // With the revised ordering a poison may also stand for a notification
    // that was dropped in the header read pipeline and never sent.
    function tb_frame dropped_notification(logic [127:0] descriptor);
      int group;
      group = descriptor[6:4];
      foreach (group_pending[group][i]) begin
        tb_frame candidate;
        candidate = group_pending[group][i];
        if (candidate.ended && candidate.error() && !candidate.cancelled && !candidate.must_cancel &&
            !candidate.must_notify &&
            (!candidate.tag_known || candidate.tag == descriptor[15:8])) begin
          group_pending[group].delete(i);
          assign_tag(candidate, descriptor[15:8]);
          candidate.generation = descriptor[19:16];
          return candidate;
        end
      end
      return null;
    endfunction

    function tb_frame poison(logic [127:0] descriptor);
      tb_frame frame;
      int tag;
      tag = descriptor[15:8];
      frame = null;
      if (revised_ordering && !(tag_owner.exists(tag) && tag_owner[tag].notified && tag_owner[tag].error() &&
                                !tag_owner[tag].poisoned))
        frame = dropped_notification(descriptor);
      if (frame == null)
        frame = owner_of(descriptor, "poison");
      if (frame == null)
        return null;
      if (descriptor[7] !== 0 || descriptor[127:20] !== 0)
        fail($sformatf("poison for %s: bits set outside its fields, %h", frame.describe(), descriptor));
      if (!frame.error())
        fail($sformatf("poison for %s, which had no error", frame.describe()));
      if (frame.poisoned)
        fail($sformatf("second poison for %s", frame.describe()));
      if (frame.completed)
        fail($sformatf("poison for completed %s", frame.describe()));
      if (!revised_ordering) begin
        foreach (group_pending[frame.group][i]) begin
          tb_frame earlier;
          earlier = group_pending[frame.group][i];
          if (earlier.serial > frame.serial)
            break;
          if (!earlier.error())
            fail($sformatf("poison for %s ahead of the notification of %s", frame.describe(), earlier.describe()));
          else
            mark_cancelled(earlier, "a later poison of its group overtook it");
        end
      end
      frame.poisoned = 1;
      frame.poison_cycle = core_cycle;
      poisons++;
      return frame;
    endfunction

    function void config_response(logic [127:0] descriptor);
      config_expect_t expect_item;
      logic [127:0] mask;
      longint value;
      if (config_expected.size() == 0) begin
        fail($sformatf("configuration response %h with no packet pending", descriptor));
        return;
      end
      expect_item = config_expected.pop_front();
      mask = '1;
      if (expect_item.value_check == VALUE_RANGE)
        mask[67:36] = '0;
      if ((descriptor & mask) !== (expect_item.descriptor & mask))
        fail($sformatf("configuration response %h, expected %h (value check %0d)", descriptor, expect_item.descriptor,
                       expect_item.value_check));
      value = descriptor[67:36];
      if (expect_item.value_check == VALUE_RANGE && (value < expect_item.low || value > expect_item.high))
        fail($sformatf("counter read %0d, expected %0d to %0d", value, expect_item.low, expect_item.high));
      config_responses++;
    endfunction

    // -------------------------------------------------------------------------
    // End of a run
    // -------------------------------------------------------------------------
    function bit frame_final(tb_frame frame);
      return frame.completed || (frame.poisoned && frame.acknowledged && frame.writes_done);
    endfunction

    function bit frames_settled();
      while (frames.size() > 0 && frame_final(frames[0]))
        void'(frames.pop_front());
      if (frames.size() > 200) begin
        tb_frame open_frames[$];
        foreach (frames[i])
          if (!frame_final(frames[i]))
            open_frames.push_back(frames[i]);
        frames = open_frames;
      end
      foreach (frames[i]) begin
        tb_frame frame;
        frame = frames[i];
        if (!frame.ended || !frame.writes_done)
          return 0;
        if (!frame.error() && !frame.completed)
          return 0;
        if ((frame.notified || frame.poisoned) && frame.error() && !frame.acknowledged)
          return 0;
      end
      return write_pending.size() == 0 && config_expected.size() == 0;
    endfunction

    // After a quiet period every frame has its outcome
    function void settle();
      foreach (frames[i]) begin
        tb_frame frame;
        frame = frames[i];
        if (!frame.ended)
          fail($sformatf("%s never ended", frame.describe()));
        else if (frame.bursts_issued != frame.bursts_expected)
          fail($sformatf("%s issued %0d of %0d bursts", frame.describe(), frame.bursts_issued, frame.bursts_expected));
        else if (!frame.writes_done)
          fail($sformatf("%s has %0d of %0d write responses", frame.describe(), frame.responses, frame.bursts_expected));
        else if (!frame.error() && !frame.completed)
          fail($sformatf("%s never completed (notified %0d)", frame.describe(), frame.notified));
        else if (frame.error() && frame.notified && !frame.poisoned)
          fail($sformatf("%s was notified and never poisoned", frame.describe()));
        if (failures > 0)
          return;
        if (frame.error() && !frame.notified && !frame.poisoned)
          mark_cancelled(frame, "");

        // Pages of a cancelled or acknowledged frame are back in its pool
        if (frame.error())
          return_pages(frame);
      end
      for (int g = 0; g < 8; g++)
        group_pending[g].delete();
      frames.delete();
      if (config_expected.size() != 0)
        fail($sformatf("%0d configuration responses missing", config_expected.size()));
    endfunction

    function int pages_in_pool(int pool, bit certain);
      int count;
      int page;
      count = 0;
      if (page_state.first(page)) begin
        do begin
          if (page_pool[page] == pool &&
              (page_state[page] == PAGE_POOL || page_state[page] == PAGE_RETURNED ||
               (!certain && page_state[page] == PAGE_MAYBE)))
            count++;
        end while (page_state.next(page));
      end
      return count;
    endfunction

    function void report_pool_pages();
      int page;
      if (page_state.first(page)) begin
        do begin
          if (page_state[page] == PAGE_POOL || page_state[page] == PAGE_RETURNED)
            if (page_frame.exists(page))
              note($sformatf("page %h of pool %0d left in place %0d, from %s: notified %0d poisoned %0d acknowledged %0d cancelled %0d",
                             page, page_pool[page], page_state[page], page_frame[page].describe(),
                             page_frame[page].notified, page_frame[page].poisoned, page_frame[page].acknowledged,
                             page_frame[page].cancelled));
            else
              note($sformatf("page %h of pool %0d left in place %0d", page, page_pool[page], page_state[page]));
        end while (page_state.next(page));
      end
    endfunction

    function void forget_maybe_pages();
      int page;
      if (page_state.first(page)) begin
        do begin
          if (page_state[page] == PAGE_MAYBE)
            give_back(page);
        end while (page_state.next(page));
      end
    endfunction

    function void check_all_pages_home();
      int page;
      if (page_state.first(page)) begin
        do begin
          if (page_state[page] != PAGE_HOST)
            fail($sformatf("page %h of pool %0d is still in place %0d after the pools were emptied", page,
                           page_pool[page], page_state[page]));
        end while (page_state.next(page) && failures == 0);
      end
    endfunction

  endclass

  kangra_hds_model model;

endpackage
