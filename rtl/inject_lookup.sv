module inject_lookup (
  input  logic        clk,
  input  logic        rst_n,
  // next head to look up
  input  logic        head_valid,
  input  logic [7:0]  head_dest,
  input  logic [2:0]  head_len,
  output logic        head_take,
  // look-ups in flight and their results
  output logic        read_inject,
  output logic        stamp_valid,
  output logic [7:0]  stamp_dest,
  output logic [7:0]  stamp_inter,
  output logic [15:0] stamp_seq,
  output logic [2:0]  stamp_len,
  // firmware access
  input  logic        fw_req,
  input  logic        fw_write,
  input  logic        fw_seq,
  input  logic [7:0]  fw_dest,
  input  logic [31:0] fw_wdata,
  output logic        fw_done,
  output logic [31:0] fw_rdata
);

  localparam int PENDING = 2;

  logic        access_pending;
  logic        access_write;
  logic        access_seq;
  logic [7:0]  access_dest;
  logic [31:0] access_wdata;

  logic        issue_access;
  logic        issue_write;
  logic        issue_inject;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        read_valid;
  logic        read_access;
  logic [7:0]  read_addr;
  logic [2:0]  read_len;

  logic [PENDING-1:0] pend_valid;
  logic [7:0]         pend_addr [PENDING];
  logic [47:0]        pend_word [PENDING];
  logic [PENDING-1:0] pend_hit;
  logic [PENDING-1:0] below_valid;
  logic [PENDING-1:0] above_valid;
  logic [PENDING-1:0] pend_load;
  logic               pend_push;
  logic [47:0]        pend_new;

  logic [47:0] merged;
  logic [31:0] merged_cand;
  logic [15:0] merged_seq;
  logic [1:0]  pick;

  // firmware request, held until it takes the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (fw_req) begin
      access_pending <= 1'b1;
    end else if (issue_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fw_req) begin
      access_write <= fw_write;
      access_seq <= fw_seq;
      access_dest <= fw_dest;
      access_wdata <= fw_wdata;
    end
  end

  // port order: firmware read, oldest pending write, look-up read
  // a look-up read starts only with no write pending, so two entries hold every write that
  // waits, one firmware read included
  assign issue_access = access_pending;
  assign issue_write = !access_pending && pend_valid[0];
  assign issue_inject = !access_pending && !pend_valid[0] && head_valid;
  assign head_take = issue_inject;

  assign ram_ce = issue_access || issue_write || issue_inject;
  assign ram_we = issue_write;
  assign ram_wdata = {16'd0, pend_word[0]};

  always_comb begin
    if (issue_access) begin
      ram_addr = access_dest;
    end else if (issue_write) begin
      ram_addr = pend_addr[0];
    end else begin
      ram_addr = head_dest;
    end
  end

  inject_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_access <= 1'b0;
    end else begin
      read_valid <= issue_access || issue_inject;
      read_access <= issue_access;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_access || issue_inject) begin
      read_addr <= ram_addr;
      read_len <= head_len;
    end
  end

  assign read_inject = read_valid && !read_access;

  // the youngest pending write to the same word replaces the read data, because it holds
  // the newest fields of every access that was ordered before this read
  for (genvar i = 0; i < PENDING; i++) begin : g_hit
    assign pend_hit[i] = pend_valid[i] && (pend_addr[i] == read_addr);
  end

  always_comb begin
    merged = ram_rdata[47:0];
    for (int i = 0; i < PENDING; i++) begin
      if (pend_hit[i]) begin
        merged = pend_word[i];
      end
    end
  end

  assign merged_cand = merged[31:0];
  assign merged_seq = merged[47:32];

  // word to write back
  always_comb begin
    pend_push = read_valid && (!read_access || access_write);
    if (!read_access) begin
      pend_new = {merged_seq + 16'd1, merged_cand};
    end else if (access_seq) begin
      pend_new = {access_wdata[15:0], merged_cand};
    end else begin
      pend_new = {merged_seq, access_wdata};
    end
  end

  // pending writes, oldest in entry 0
  assign below_valid = {pend_valid[PENDING-2:0], 1'b1};
  assign above_valid = {1'b0, pend_valid[PENDING-1:1]};

  for (genvar i = 0; i < PENDING; i++) begin : g_pend
    assign pend_load[i] = pend_push && (issue_write ? (pend_valid[i] && !above_valid[i]) : (!pend_valid[i] && below_valid[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_valid[i] <= 1'b0;
      end else if (issue_write) begin
        pend_valid[i] <= above_valid[i] || pend_load[i];
      end else begin
        pend_valid[i] <= pend_valid[i] || pend_load[i];
      end
    end

    if (i + 1 < PENDING) begin : g_move
      always_ff @(posedge clk) begin
        if (issue_write && above_valid[i]) begin
          pend_addr[i] <= pend_addr[i+1];
          pend_word[i] <= pend_word[i+1];
        end else if (pend_load[i]) begin
          pend_addr[i] <= read_addr;
          pend_word[i] <= pend_new;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (pend_load[i]) begin
          pend_addr[i] <= read_addr;
          pend_word[i] <= pend_new;
        end
      end
    end
  end

  // stamp
  lfsr u_lfsr (
    .clk   (clk),
    .rst_n (rst_n),
    .pick  (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= read_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (read_inject) begin
      stamp_dest <= read_addr;
      stamp_inter <= merged_cand[8*pick +: 8];
      stamp_seq <= merged_seq;
      stamp_len <= read_len;
    end
  end

  // firmware answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_done <= 1'b0;
    end else begin
      fw_done <= read_valid && read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_access) begin
      fw_rdata <= access_seq ? {16'd0, merged_seq} : merged_cand;
    end
  end

endmodule
