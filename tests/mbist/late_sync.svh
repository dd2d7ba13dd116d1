  // Late synchroniser model, spliced into a copy of ec_sync2 by run.sh
  // A late instance sees each change of its input one edge late, as a metastable first stage can.
  logic late = 1'b0;
  logic async_last;

  initial begin
    int unsigned seed;
    int unsigned hash;
    string name;
    if ($value$plusargs("sync_late_seed=%d", seed)) begin
      name = $sformatf("%m");
      hash = 32'h811C_9DC5 ^ seed;
      foreach (name[i])
        hash = (hash ^ name[i]) * 32'h0100_0193;
      hash ^= hash >> 16;
      hash *= 32'h7FEB_352D;
      late = hash[31];
      if (late)
        $display("EC_SYNC_LATE %m");
    end
  end

  always_ff @(posedge clk) begin
    async_last <= async_in;
  end
