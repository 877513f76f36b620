# id, file under rtl/, text, replacement, description and, for an argued survivor, survives: reason, separated by tabs. \n is a newline
F1	config_sync.sv	if (core_reset && fabric_reset_core) begin\n      fabric_ready	if (1'b0) begin\n      fabric_ready	fabric_ready clear stuck at 0, so both resets no longer clear it
F2	config_sync.sv	if (core_reset && fabric_reset_core) begin\n      fabric_ready	if (1'b1) begin\n      fabric_ready	fabric_ready clear stuck at 1
F3	config_sync.sv	if (core_reset && fabric_reset_core) begin\n      fabric_ready	if (1'b1 && fabric_reset_core) begin\n      fabric_ready	fabric_ready clear, core_reset operand stuck at 1 (fabric reset alone clears)	survives: the power-up and overlap tests cannot see it, and the sign-off bench's run fabric_reset catches it: a start held across a fabric reset alone is refused and lost.
F4	config_sync.sv	if (core_reset && fabric_reset_core) begin\n      fabric_ready	if (core_reset && 1'b1) begin\n      fabric_ready	fabric_ready clear, fabric_reset_core operand stuck at 1 (core reset alone clears)	survives: the tests of release 1.1 pass, and the argument given here before was wrong: a core reset alone clears the verdict of a start that the core has already taken, so the transfer ends with ERROR although the stripe started. Release 1.2's eco-check-verdict-core-reset catches it (18 of 160 starts answered wrongly).
F5	config_sync.sv	end else if (!fabric_reset_core) begin	end else if (1'b0) begin	fabric_ready set condition stuck at 0
F6	config_sync.sv	end else if (!fabric_reset_core) begin	end else if (1'b1) begin	fabric_ready set condition stuck at 1 (set without seeing the fabric reset released)
F7	config_sync.sv	fabric_ready <= 1'b0;	fabric_ready <= 1'b1;	fabric_ready clear value inverted
F8	config_sync.sv	fabric_ready <= 1'b1;	fabric_ready <= 1'b0;	fabric_ready set value inverted
V1	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (1'b0) begin	size_valid clear stuck at 0 (new clear lost)
V2	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (1'b1) begin	size_valid clear stuck at 1
V3	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (1'b0 || (core_reset && fabric_reset_core)) begin	size_valid clear, !fabric_ready operand stuck at 0
V4	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (!fabric_ready || 1'b0) begin	size_valid clear, both-resets operand stuck at 0 (same-cycle clear lost)	survives: the same-cycle clear matters only at the edge after a single edge that saw both resets. A start at that edge is refused anyway, because either the core reset is still seen or it has just ended and the aborted end-of-stripe beat keeps the core busy for two more edges (Tychy-DPM detection scorer: interface, Where requests meet). Release 1.2's eco-check-verdict-core-reset checks that the core is busy at those edges (640 of them).
V5	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (!fabric_ready || (1'b1 && fabric_reset_core)) begin	size_valid clear, core_reset operand stuck at 1	survives: the power-up and overlap tests cannot see it, and the sign-off bench's run fabric_reset catches it through the size_check_stable_at_decision assertion: a start that meets a fabric reset alone finds the size check cleared.
V6	config_sync.sv	if (!fabric_ready || (core_reset && fabric_reset_core)) begin	if (!fabric_ready || (core_reset && 1'b1)) begin	size_valid clear, fabric_reset_core operand stuck at 1	survives: at the ports, the core reset already refuses, and size_valid is loaded again in the two edges during which the aborted end-of-stripe beat keeps the core busy. In release 1.2, eco-check-verdict-core-reset shows it through the RTL's assertion size_check_stable_at_decision, which fires 23 times.
V7	config_sync.sv	end else if (!request_sync) begin	end else if (1'b1) begin	size_valid load condition stuck at 1 (loaded while the request is high)	survives: the configuration cannot change while a request is outstanding, because the fabric holds the transfer behind it and keeps the stripe register until the request has ended. A stale request is withdrawn by the fabric reset, which must act while both clocks run, before the core can see fabric_rst_n high and set fabric_ready, so the load condition never meets a high request with a new size. An equivalence proof of config_sync with and without the mutant, from matching states, found no difference at its outputs.
V8	config_sync.sv	size_valid <= 1'b0;	size_valid <= 1'b1;	size_valid clear value inverted
A1	config_sync.sv	if (!fabric_ready) begin\n      accepted	if (1'b0) begin\n      accepted	accepted clear stuck at 0 (new clear lost)	survives: the fabric reads the verdict only when the acknowledge of a request that it still holds returns, about ten fabric cycles after the request. A request that rises in the core while fabric_ready is low was raised before the fabric reset acted, and that reset withdraws it and ends the transfer with ERROR without reading the verdict. A request raised after the fabric reset reaches the core at least three fabric edges after the pin rose, when fabric_ready has been set for several core edges.
A2	config_sync.sv	if (!fabric_ready) begin\n      accepted	if (1'b1) begin\n      accepted	accepted clear stuck at 1
A3	config_sync.sv	accepted <= 1'b0;	accepted <= 1'b1;	accepted clear value inverted	survives: as A1. The verdict written while fabric_ready is low is never read by the fabric.
A4	config_sync.sv	end else if (request_rise) begin	end else if (1'b1) begin	accepted update condition stuck at 1 (follows the decision every cycle)
P1	status_sync.sv	if (core_reset && fabric_reset_core) begin	if (1'b0) begin	pending_count clear stuck at 0 (new clear lost)
P2	status_sync.sv	if (core_reset && fabric_reset_core) begin	if (1'b1) begin	pending_count clear stuck at 1
P3	status_sync.sv	if (core_reset && fabric_reset_core) begin	if (1'b1 && fabric_reset_core) begin	pending_count clear, core_reset operand stuck at 1 (fabric reset alone clears)	survives: the tests of release 1.1 pass. It loses an end that reaches the core while the core still sees a fabric reset alone or a fabric reset that outlasts the core reset. The interface counts an end by when it reaches the fabric, and those ends fall in the release window that the interface (Resets) lets go either way, so no check at the ports can fail. The window is wider than release 1.1 argued: an end queued behind one not yet copied can still be counted by the original about 6 ns before fabric_rst_n rises. Release 1.2's eco-check-queued-end checks the handshake inside and catches it (12 ends dropped over 33 fabric resets).
P4	status_sync.sv	if (core_reset && fabric_reset_core) begin	if (core_reset && 1'b1) begin	pending_count clear, fabric_reset_core operand stuck at 1 (core reset alone clears)
P5	status_sync.sv	pending_count <= 8'd0;	pending_count <= 8'd255;	pending_count clear value inverted
S1	dpm_scorer.sv	    .reset_n_pin (fabric_rst_n),\n    .test_mode   (test_mode),\n    .reset       (fabric_reset_core)	    .reset_n_pin (!fabric_rst_n),\n    .test_mode   (test_mode),\n    .reset       (fabric_reset_core)	core-side fabric reset synchronizer, input inverted
S2	dpm_scorer.sv	    .test_mode   (test_mode),\n    .reset       (fabric_reset_core)	    .test_mode   (1'b1),\n    .reset       (fabric_reset_core)	core-side fabric reset synchronizer, first stage bypassed (one flop)	survives: one stage instead of two changes only the latency by one core edge and the metastability margin, which a simulation of the RTL cannot show. Every port response that depends on the core's view of fabric_rst_n has a window of several fabric cycles in the interface (Resets). The depth is for a check of the crossings, not for a simulation.
S3	dpm_scorer.sv	    .reset       (fabric_reset_core)\n  );	    .reset       ()\n  );\n\n  assign fabric_reset_core = !fabric_rst_n;	core-side fabric reset synchronizer, both stages bypassed (pin taken directly)	survives: as S2, with both stages gone. The pin is taken without a synchronizer, which only a check of the crossings can find.
S4	dpm_scorer.sv	    .reset       (fabric_reset_core)\n  );	    .reset       ()\n  );\n\n  assign fabric_reset_core = 1'b0;	core-side fabric reset stuck at 0
S5	dpm_scorer.sv	    .clk         (core_clk),\n    .reset_n_pin (fabric_rst_n),	    .clk         (fabric_clk),\n    .reset_n_pin (fabric_rst_n),	core-side fabric reset synchronizer clocked by fabric_clk
