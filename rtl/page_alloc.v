// Page allocator of the frame buffer. Free pages form one list linked through the two
// page-list macros (even pages in one, odd pages in the other), and a four-page prefetch
// is kept filled by popping that list in the background. Until the never-used pages run
// out after reset, pages come straight from a counter. Admission reserves pages against
// the floors, a BE page from a lane is checked against its floor when it is asked for, and
// a close returns what its writer reports unused. A release or discard walks the chain to
// its last page and pushes the whole chain back onto the list.
module page_alloc #(
  parameter BANKS = 8
) (
  input          clk,
  input          rst_n,
  input  [4:0]   adm_req,
  input  [9:0]   adm_class,
  input  [4:0]   adm_ring,
  input  [24:0]  adm_pages,
  output [4:0]   adm_ack,
  output [4:0]   adm_ok,
  input  [4:0]   alloc_req,
  input  [4:0]   alloc_be,
  input  [4:0]   alloc_ring,
  input  [4:0]   alloc_prev_valid,
  input  [44:0]  alloc_prev,
  output [4:0]   alloc_ack,
  output         alloc_ok,
  output [8:0]   alloc_page,
  input  [4:0]   close_req,
  input  [4:0]   close_commit,
  input  [44:0]  close_first,
  input  [44:0]  close_second,
  input  [4:0]   close_second_valid,
  input  [14:0]  close_refs,
  input  [24:0]  close_used,
  input  [24:0]  close_unused,
  output [4:0]   close_ack,
  input  [4:0]   link_req,
  input  [44:0]  link_page,
  output [4:0]   link_ack,
  output [8:0]   link_next,
  input  [4:0]   done_req,
  input  [44:0]  done_first,
  input  [24:0]  done_pages,
  output [4:0]   done_ack,
  input  [4:0]   release_hold,
  output [9:0]   free_count,
  output [9:0]   avail_count
);

  localparam [31:0] NPAGES = 64 * BANKS;
  localparam [31:0] LAST_BANK = BANKS - 1;
  localparam [31:0] HANDS = 4;
  localparam [7:0] FLOOR_LANE = 8'd24;
  localparam [7:0] FLOOR_BE = 8'd124;
  localparam [7:0] FLOOR_RING = 8'd24;
  localparam [7:0] NEED_BE_PAGE = FLOOR_BE + 8'd1;
  localparam [1:0] CLASS_BE = 2'd2;

  localparam [2:0] CHAIN_IDLE = 3'd0;
  localparam [2:0] CHAIN_READ = 3'd1;
  localparam [2:0] CHAIN_WAIT = 3'd2;
  localparam [2:0] CHAIN_DATA = 3'd3;
  localparam [2:0] CHAIN_TRIM = 3'd4;
  localparam [2:0] CHAIN_PUSH = 3'd5;

  integer s;

  // Page-list ports
  wire [4:0]  client_want;
  wire [44:0] client_page;
  wire [4:0]  client_write;
  wire [59:0] client_data;
  wire [4:0]  client_granted;
  wire [23:0] list_read;

  // Page counts
  reg  [9:0] free_pages;
  reg  [9:0] avail_pages;
  reg  [4:0] close_return;
  reg  [4:0] push_return;
  reg  [5:0] returned;
  reg        alloc_took;

  // Admission pick
  reg  [4:0] adm_busy;
  reg  [4:0] adm_ack_q;
  reg  [4:0] adm_ok_q;
  wire [4:0] adm_wanted = adm_req & ~adm_busy;
  wire [4:0] adm_pick;
  reg  [4:0] pick_pages;
  reg  [7:0] pick_floor;

  page_alloc_arbiter #(.N(5)) u_adm_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (adm_wanted),
    .advance (|adm_wanted),
    .grant   (adm_pick)
  );

  // A BE frame from a lane reserves nothing and is admitted when it could take one page.
  always @* begin
    pick_pages = adm_pick[4] ? adm_pages[24:20] : 5'd0;
    pick_floor = 8'd0;
    for (s = 0; s < 4; s = s + 1) begin
      if (adm_pick[s]) begin
        pick_pages = pick_pages | adm_pages[5*s +: 5];
        pick_floor = pick_floor | ((adm_class[2*s +: 2] == CLASS_BE) ? NEED_BE_PAGE : FLOOR_LANE);
        pick_floor = pick_floor + (adm_ring[s] ? FLOOR_RING : 8'd0);
      end
    end
    if (adm_pick[4] && adm_class[9:8] == CLASS_BE) begin
      pick_floor = FLOOR_BE;
    end
  end

  // A BE frame from the ring is held to the lanes' BE floor, so it cannot take the room
  // kept for TT and RC frames. Other ring frames may use every unreserved page. The ring
  // source has no ring flag.
  wire ring_flag_unused = adm_ring[4];

  // Admission decision
  // No frame is admitted while a reader's release queue is backed up, because frames that
  // find a full egress queue are released through it and cannot wait.
  reg        decide_valid;
  reg  [4:0] decide_source;
  reg  [4:0] decide_pages;
  reg  [7:0] decide_need;
  reg        release_backlog;

  wire adm_fits = avail_pages >= {2'd0, decide_need};
  wire adm_take = decide_valid & adm_fits & ~release_backlog;

  // Returned pages reach the counts two cycles late. Admission then compares against
  // the published avail_count, which can only be short of the true value.
  wire [9:0] avail_kept = avail_pages + {4'd0, returned};
  wire [9:0] avail_left = avail_kept - {5'd0, decide_pages};

  always @(posedge clk) begin
    if (!rst_n) begin
      adm_busy <= 5'd0;
      release_backlog <= 1'b0;
      decide_valid <= 1'b0;
      decide_source <= 5'd0;
      adm_ack_q <= 5'd0;
      adm_ok_q <= 5'd0;
    end else begin
      adm_busy <= (adm_busy & ~adm_ack_q) | adm_pick;
      release_backlog <= |release_hold;
      decide_valid <= |adm_wanted;
      decide_source <= adm_pick;
      adm_ack_q <= decide_valid ? decide_source : 5'd0;
      adm_ok_q <= adm_take ? decide_source : 5'd0;
    end
  end

  always @(posedge clk) begin
    decide_pages <= pick_pages;
    decide_need <= {3'd0, pick_pages} + pick_floor;
  end

  // Free list and prefetch
  reg  [9:0]  list_count;
  reg         list_filled;
  reg  [8:0]  list_head;
  reg  [1:0]  pop_pending;
  reg  [35:0] prefetch;
  reg  [1:0]  prefetch_read;
  reg  [1:0]  prefetch_write;
  reg  [2:0]  prefetch_count;
  reg  [2:0]  fresh_bank;
  reg  [5:0]  fresh_slot;
  reg         fresh_left;
  reg  [2:0]  chain_state;

  wire        prefetch_ready = prefetch_count != 3'd0;
  wire [8:0]  prefetch_head = prefetch[9*prefetch_read +: 9];
  wire        page_ready = prefetch_ready | fresh_left;
  wire [8:0]  page_offer = prefetch_ready ? prefetch_head : {fresh_bank, fresh_slot};

  // A push must see a settled head, so a pop is neither started nor in flight during one
  wire        pop_want = list_filled & (prefetch_count != 3'd4) & (pop_pending == 2'd0) & (chain_state != CHAIN_PUSH);
  wire        pop_fire = client_granted[4];
  wire [8:0]  pop_entry = list_head[0] ? list_read[20:12] : list_read[8:0];

  // Allocation
  // Lanes go first. The ring is picked only when no lane asks, and only while a page is
  // at hand beyond the one a lane may need next, or the list is empty so that no pop can
  // add one. A BE page from a lane is charged to avail and refused below its floor, and
  // every other page was reserved at admission. The check counts an admission taken in the
  // same cycle, so the two can never pass the floor together.
  reg        alloc_valid;
  reg  [4:0] alloc_source;
  reg        alloc_link;
  reg  [8:0] alloc_after;
  reg        alloc_charged;
  reg  [7:0] alloc_need;
  reg  [4:0] alloc_busy;
  reg  [4:0] alloc_ack_q;
  reg        alloc_ok_q;
  reg  [8:0] alloc_page_q;
  reg  [8:0] alloc_pick_prev;
  wire [4:0] alloc_wanted = alloc_req & ~alloc_busy & {5{~alloc_valid}};
  wire       ring_page_ready = (prefetch_count >= 3'd2) | ~list_filled | fresh_left;
  wire [4:0] alloc_served = {alloc_wanted[4] & ~|alloc_wanted[3:0] & ring_page_ready, alloc_wanted[3:0]};
  wire [4:0] alloc_pick;
  wire       room_kept = avail_kept >= {2'd0, alloc_need};
  wire       room_left = avail_left >= {2'd0, alloc_need};
  wire       alloc_room = ~alloc_charged | (adm_take ? room_left : room_kept);
  wire       alloc_refuse = alloc_valid & ~alloc_room;
  wire       alloc_fire = alloc_valid & alloc_room & page_ready & (~alloc_link | client_granted[0]);

  page_alloc_arbiter #(.N(5)) u_alloc_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (alloc_served),
    .advance (|alloc_served),
    .grant   (alloc_pick)
  );

  always @* begin
    alloc_pick_prev = 9'd0;
    for (s = 0; s < 5; s = s + 1) begin
      if (alloc_pick[s]) begin
        alloc_pick_prev = alloc_pick_prev | alloc_prev[9*s +: 9];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_source <= 5'd0;
      alloc_busy <= 5'd0;
      alloc_ack_q <= 5'd0;
      alloc_ok_q <= 1'b0;
      alloc_took <= 1'b0;
    end else begin
      alloc_busy <= (alloc_busy & ~alloc_ack_q) | alloc_pick;
      alloc_ack_q <= (alloc_fire | alloc_refuse) ? alloc_source : 5'd0;
      alloc_ok_q <= alloc_fire;
      alloc_took <= alloc_fire;
      if (|alloc_served) begin
        alloc_valid <= 1'b1;
        alloc_source <= alloc_pick;
      end else if (alloc_fire | alloc_refuse) begin
        alloc_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (|alloc_served) begin
      alloc_link <= |(alloc_pick & alloc_prev_valid);
      alloc_after <= alloc_pick_prev;
      alloc_charged <= |(alloc_pick & alloc_be);
      alloc_need <= NEED_BE_PAGE + (|(alloc_pick & alloc_ring) ? FLOOR_RING : 8'd0);
    end
    if (alloc_fire) begin
      alloc_page_q <= page_offer;
    end
  end

  // Never-used pages, bank-interleaved
  always @(posedge clk) begin
    if (!rst_n) begin
      fresh_bank <= 3'd0;
      fresh_slot <= 6'd0;
      fresh_left <= 1'b1;
    end else if (alloc_fire & ~prefetch_ready) begin
      if (fresh_bank == LAST_BANK[2:0]) begin
        fresh_bank <= 3'd0;
        fresh_slot <= fresh_slot + 6'd1;
        fresh_left <= fresh_slot != 6'd63;
      end else begin
        fresh_bank <= fresh_bank + 3'd1;
      end
    end
  end

  // Close
  reg        close_valid;
  reg  [4:0] close_source;
  reg        close_keep;
  reg        close_nothing;
  reg  [8:0] close_head;
  reg  [8:0] close_link;
  reg  [2:0] close_ref_count;
  reg  [4:0] close_page_count;
  reg  [4:0] close_unused_count;
  reg  [4:0] close_busy;
  reg  [4:0] close_ack_q;
  reg        pick_keep;
  reg  [8:0] pick_head;
  reg  [8:0] pick_link;
  reg  [2:0] pick_refs;
  reg  [4:0] pick_used;
  reg  [4:0] pick_unused;
  reg  [4:0] discard_held;
  reg  [44:0] discard_head;
  reg  [24:0] discard_count;
  wire [4:0] discard_taken;
  wire [4:0] close_stuck = discard_held & ~close_commit;
  wire [4:0] close_wanted = close_req & ~close_busy & ~close_stuck & {5{~close_valid}};
  wire [4:0] close_served = {close_wanted[4] & ~|close_wanted[3:0], close_wanted[3:0]};
  wire [4:0] close_pick;
  wire       close_fire = close_valid & (close_keep ? client_granted[1] : 1'b1);
  wire       close_drops = close_fire & ~close_keep & ~close_nothing;

  // lanes first, as for pages
  page_alloc_arbiter #(.N(5)) u_close_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (close_served),
    .advance (|close_served),
    .grant   (close_pick)
  );

  always @* begin
    pick_keep = 1'b0;
    pick_head = 9'd0;
    pick_link = 9'd0;
    pick_refs = 3'd0;
    pick_used = 5'd0;
    pick_unused = 5'd0;
    for (s = 0; s < 5; s = s + 1) begin
      if (close_pick[s]) begin
        pick_keep = pick_keep | close_commit[s];
        pick_head = pick_head | close_first[9*s +: 9];
        pick_link = pick_link | (close_second_valid[s] ? close_second[9*s +: 9] : 9'd0);
        pick_refs = pick_refs | close_refs[3*s +: 3];
        pick_used = pick_used | close_used[5*s +: 5];
        pick_unused = pick_unused | close_unused[5*s +: 5];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_source <= 5'd0;
      close_busy <= 5'd0;
      close_ack_q <= 5'd0;
      close_return <= 5'd0;
    end else begin
      close_busy <= (close_busy & ~close_ack_q) | close_pick;
      close_ack_q <= close_fire ? close_source : 5'd0;
      close_return <= close_fire ? close_unused_count : 5'd0;
      if (|close_served) begin
        close_valid <= 1'b1;
        close_source <= close_pick;
      end else if (close_fire) begin
        close_valid <= 1'b0;
      end
    end
  end

  // Every source parks its discard in its own slot, so a close is acknowledged without
  // waiting for the walk. A source with a full slot is left out of the close pick.
  always @(posedge clk) begin
    if (!rst_n) begin
      discard_held <= 5'd0;
    end else begin
      discard_held <= (discard_held & ~discard_taken) | (close_drops ? close_source : 5'd0);
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 5; s = s + 1) begin
      if (close_drops & close_source[s]) begin
        discard_head[9*s +: 9] <= close_head;
        discard_count[5*s +: 5] <= close_page_count;
      end
    end
  end

  always @(posedge clk) begin
    if (|close_served) begin
      close_keep <= pick_keep;
      close_nothing <= pick_used == 5'd0;
      close_head <= pick_head;
      close_link <= pick_link;
      close_ref_count <= pick_refs;
      close_page_count <= pick_used;
      close_unused_count <= pick_unused;
    end
  end

  // The pages in the receive ports' hands are never counted as available.
  wire [9:0] avail_after = adm_take ? avail_left : avail_kept;

  always @(posedge clk) begin
    if (!rst_n) begin
      returned <= 6'd0;
      free_pages <= NPAGES[9:0];
      avail_pages <= NPAGES[9:0] - HANDS[9:0];
    end else begin
      returned <= {1'b0, close_return} + {1'b0, push_return};
      free_pages <= free_pages + {5'd0, push_return} - {9'd0, alloc_took};
      avail_pages <= avail_after - {9'd0, alloc_fire & alloc_charged};
    end
  end

  // Link reads
  reg        link_valid;
  reg  [4:0] link_source;
  reg  [8:0] link_target;
  reg  [4:0] link_busy;
  reg  [4:0] link_ack_q;
  reg  [8:0] link_next_q;
  reg  [8:0] link_pick_page;
  reg  [1:0] link_pending;
  reg  [1:0] link_macro;
  reg  [9:0] link_waiting;
  wire [4:0] link_wanted = link_req & ~link_busy & {5{~link_valid}};
  wire [4:0] link_pick;
  wire       link_fire = client_granted[2];
  wire [8:0] link_entry_next = link_macro[1] ? list_read[20:12] : list_read[8:0];

  page_alloc_arbiter #(.N(5)) u_link_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (link_wanted),
    .advance (|link_wanted),
    .grant   (link_pick)
  );

  always @* begin
    link_pick_page = 9'd0;
    for (s = 0; s < 5; s = s + 1) begin
      if (link_pick[s]) begin
        link_pick_page = link_pick_page | link_page[9*s +: 9];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_source <= 5'd0;
      link_busy <= 5'd0;
      link_ack_q <= 5'd0;
      link_pending <= 2'd0;
      link_waiting <= 10'd0;
    end else begin
      link_busy <= (link_busy & ~link_ack_q) | link_pick;
      link_pending <= {link_pending[0], link_fire};
      link_waiting <= {link_waiting[4:0], link_fire ? link_source : 5'd0};
      link_ack_q <= link_pending[1] ? link_waiting[9:5] : 5'd0;
      if (|link_wanted) begin
        link_valid <= 1'b1;
        link_source <= link_pick;
      end else if (link_fire) begin
        link_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (|link_wanted) begin
      link_target <= link_pick_page;
    end
    link_macro <= {link_macro[0], link_target[0]};
    if (link_pending[1]) begin
      link_next_q <= link_entry_next;
    end
  end

  // Chain walk for release and discard
  reg  [4:0] done_busy;
  reg  [4:0] done_ack_q;
  reg        chain_release;
  reg  [4:0] chain_source;
  reg        chain_check_ref;
  reg  [8:0] chain_first;
  reg  [8:0] chain_cur;
  reg  [4:0] chain_left;
  reg  [4:0] chain_count;
  reg  [2:0] chain_ref;
  reg  [8:0] chain_next;
  reg  [8:0] done_pick_first;
  reg  [4:0] done_pick_pages;
  wire [9:0] chain_wanted = {discard_held, done_req & ~done_busy} & {10{chain_state == CHAIN_IDLE}};
  wire [9:0] chain_pick;
  wire       discard_picked = |discard_taken;
  wire       chain_fire = client_granted[3];
  wire       chain_entry_at = chain_cur[0];
  wire [11:0] chain_entry = chain_entry_at ? list_read[23:12] : list_read[11:0];
  wire       chain_keeps = chain_check_ref & (chain_entry[11:9] > 3'd1);
  wire       chain_pushed = (chain_state == CHAIN_PUSH) & chain_fire;
  wire       chain_trimmed = (chain_state == CHAIN_TRIM) & chain_fire;

  assign discard_taken = chain_pick[9:5];

  page_alloc_arbiter #(.N(10)) u_chain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (chain_wanted),
    .advance (|chain_wanted),
    .grant   (chain_pick)
  );

  always @* begin
    done_pick_first = 9'd0;
    done_pick_pages = 5'd0;
    for (s = 0; s < 5; s = s + 1) begin
      if (chain_pick[s]) begin
        done_pick_first = done_pick_first | done_first[9*s +: 9];
        done_pick_pages = done_pick_pages | done_pages[5*s +: 5];
      end
      if (chain_pick[5+s]) begin
        done_pick_first = done_pick_first | discard_head[9*s +: 9];
        done_pick_pages = done_pick_pages | discard_count[5*s +: 5];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_state <= CHAIN_IDLE;
      chain_release <= 1'b0;
      chain_source <= 5'd0;
      done_busy <= 5'd0;
      done_ack_q <= 5'd0;
      push_return <= 5'd0;
    end else begin
      done_busy <= (done_busy & ~done_ack_q) | chain_pick[4:0];
      done_ack_q <= ((chain_pushed | chain_trimmed) & chain_release) ? chain_source : 5'd0;
      push_return <= chain_pushed ? chain_count : 5'd0;
      case (chain_state)
        CHAIN_IDLE: begin
          if (discard_picked) begin
            chain_release <= 1'b0;
            chain_source <= 5'd0;
            chain_state <= (done_pick_pages == 5'd1) ? CHAIN_PUSH : CHAIN_READ;
          end else if (|chain_wanted) begin
            chain_release <= 1'b1;
            chain_source <= chain_pick[4:0];
            chain_state <= CHAIN_READ;
          end
        end
        CHAIN_READ: begin
          if (chain_fire) begin
            chain_state <= CHAIN_WAIT;
          end
        end
        CHAIN_WAIT: begin
          chain_state <= CHAIN_DATA;
        end
        CHAIN_DATA: begin
          if (chain_keeps) begin
            chain_state <= CHAIN_TRIM;
          end else if (chain_left <= 5'd1) begin
            chain_state <= CHAIN_PUSH;
          end else begin
            chain_state <= CHAIN_READ;
          end
        end
        default: begin
          if (chain_fire) begin
            chain_state <= CHAIN_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (chain_state == CHAIN_IDLE) begin
      chain_first <= done_pick_first;
      chain_cur <= done_pick_first;
      chain_count <= done_pick_pages;
      chain_left <= done_pick_pages - 5'd1;
      chain_check_ref <= ~discard_picked;
    end
    if (chain_state == CHAIN_DATA) begin
      chain_check_ref <= 1'b0;
      chain_ref <= chain_entry[11:9] - 3'd1;
      chain_next <= chain_entry[8:0];
      if (!chain_keeps && chain_left != 5'd0) begin
        chain_cur <= chain_entry[8:0];
        chain_left <= chain_left - 5'd1;
      end
    end
  end

  // Pop and push of the free list
  always @(posedge clk) begin
    if (!rst_n) begin
      list_count <= 10'd0;
      list_filled <= 1'b0;
      pop_pending <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      pop_pending <= {pop_pending[0], pop_fire};
      if (chain_pushed) begin
        list_count <= list_count + {5'd0, chain_count};
        list_filled <= 1'b1;
      end else if (pop_fire) begin
        list_count <= list_count - 10'd1;
        list_filled <= list_count != 10'd1;
      end
      if (pop_fire) begin
        prefetch_write <= prefetch_write + 2'd1;
      end
      if (alloc_fire & prefetch_ready) begin
        prefetch_read <= prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, pop_fire} - {2'd0, alloc_fire & prefetch_ready};
    end
  end

  // The prefetch slot is decoded with a constant index per slot. A variable part-select
  // on the left becomes a shift by a negative amount in the synthesis view, which the
  // simulator reads as out of range and fills with random data.
  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (pop_fire && prefetch_write == s[1:0]) begin
        prefetch[9*s +: 9] <= list_head;
      end
    end
    if (chain_pushed) begin
      list_head <= chain_first;
    end else if (pop_pending[1]) begin
      list_head <= pop_entry;
    end
  end

  // Page-list clients: alloc link, commit, link read, chain walk, pop
  wire       chain_want = (chain_state == CHAIN_READ) | (chain_state == CHAIN_TRIM) | ((chain_state == CHAIN_PUSH) & (pop_pending == 2'd0));
  wire [8:0] chain_page = (chain_state == CHAIN_TRIM) ? chain_first : chain_cur;
  wire [11:0] chain_data = (chain_state == CHAIN_TRIM) ? {chain_ref, chain_next} : {3'd0, list_head};

  assign client_want = {pop_want, chain_want, link_valid, close_valid & close_keep, alloc_valid & alloc_room & alloc_link & page_ready};
  assign client_page = {list_head, chain_page, link_target, close_head, alloc_after};
  assign client_write = {1'b0, (chain_state == CHAIN_TRIM) | (chain_state == CHAIN_PUSH), 1'b0, 1'b1, 1'b1};
  assign client_data = {12'd0, chain_data, 12'd0, close_ref_count, close_link, 3'd0, page_offer};

  // Page-list macros, even pages first
  wire [9:0]  list_grant;
  wire [39:0] list_unused;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : g_list
      reg  [7:0]  port_addr;
      reg  [11:0] port_data;
      wire [4:0]  request;
      wire [4:0]  grant;
      wire [31:0] rdata;
      integer k;

      assign request[0] = client_want[0] & (client_page[0] == m);
      assign request[1] = client_want[1] & (client_page[9] == m);
      assign request[2] = client_want[2] & (client_page[18] == m);
      assign request[3] = client_want[3] & (client_page[27] == m);
      assign request[4] = client_want[4] & (client_page[36] == m);

      // A pop goes first, then the link of a new page, then the link of a close. Link reads
      // and the chain walk take turns behind them.
      reg         walk_turn;
      wire        served_first = request[4] | request[0] | request[1];

      assign grant[4] = request[4];
      assign grant[0] = request[0] & ~request[4];
      assign grant[1] = request[1] & ~request[4] & ~request[0];
      assign grant[2] = request[2] & ~served_first & (~request[3] | ~walk_turn);
      assign grant[3] = request[3] & ~served_first & (~request[2] | walk_turn);

      always @(posedge clk) begin
        if (!rst_n) begin
          walk_turn <= 1'b0;
        end else if (grant[2]) begin
          walk_turn <= 1'b1;
        end else if (grant[3]) begin
          walk_turn <= 1'b0;
        end
      end

      always @* begin
        port_addr = 8'd0;
        port_data = 12'd0;
        for (k = 0; k < 5; k = k + 1) begin
          if (grant[k]) begin
            port_addr = port_addr | client_page[9*k+1 +: 8];
            port_data = port_data | client_data[12*k +: 12];
          end
        end
      end

      sram_256x32 u_page_list (
        .clk   (clk),
        .ce    (|request),
        .we    (|(grant & client_write)),
        .addr  (port_addr),
        .wdata ({20'd0, port_data}),
        .rdata (rdata)
      );

      assign list_grant[5*m +: 5] = grant;
      assign list_read[12*m +: 12] = rdata[11:0];
      assign list_unused[20*m +: 20] = rdata[31:12];
    end
  endgenerate

  assign client_granted = list_grant[4:0] | list_grant[9:5];

  // Outputs
  assign adm_ack = adm_ack_q;
  assign adm_ok = adm_ok_q;
  assign alloc_ack = alloc_ack_q;
  assign alloc_ok = alloc_ok_q;
  assign alloc_page = alloc_page_q;
  assign close_ack = close_ack_q;
  assign link_ack = link_ack_q;
  assign link_next = link_next_q;
  assign done_ack = done_ack_q;
  assign free_count = free_pages;
  assign avail_count = avail_pages;

endmodule
