# Spare connections of STATUS[4] stream_stalled

# Find the base signals
# Registers keep their RTL names. SDFHx1 has only QN, so each register's net below is its inverse.
set valid_seen [register u_kernel.valid_seen]
set ready_seen [register u_kernel.ready_seen]
set start_request [register u_regs.start_request]
set start_seen [register u_regs.start_seen]
set running [register u_control.running]
set status_resend [register u_regs.status_resend]
set read_data [register {u_regs.s_axi_rdata[4]}]
set valid_seen_n [pin_net $valid_seen QN]
set ready_seen_n [pin_net $ready_seen QN]
set start_request_n [pin_net $start_request QN]
set start_seen_n [pin_net $start_seen QN]
set running_n [pin_net $running QN]

# Find the core reset and the STATUS read select
# The core reset is the OR gate of the synchronizer's two kept arms. The read select is the pair partner of
# status_resend in the read data's gates, whose root carries the select at polarity 1, qualified by the AXI
# reset and the accept state.
set core_reset_root [gate_output [$block findNet u_core_reset_sync.pin_arm_n] {^OR2}]
lassign [repeater_root [pair_partner [pin_net $status_resend QN]]] status_select_root status_select_polarity
if {$status_select_polarity != 0} {
  error "stall_eco: status_resend's partner is not the inverted read select"
}

# Build the accepted start near its registers
# start_request and start_seen sit near the AXI4-Lite registers and running in the control unit, far
# from the kernel port, and an SDFHx1's QN cannot take a long wire at SS. Each part of the term is therefore
# built beside its registers, and a spare buffer drives each long wire: request = start_request and not
# start_seen, accepted = request and not running.
set seen_gate [spare inv $start_seen]
set request_gate [spare nor2 $start_seen]
set request_carry [spare buf $start_seen]
join_pin $seen_gate A $start_seen_n
set start_seen_true [new_net $seen_gate Y stall_start_seen]
join_pin $request_gate A $start_request_n
join_pin $request_gate B $start_seen_true
set start_new [new_net $request_gate Y stall_start_new]
join_pin $request_carry A $start_new
set start_new_far [new_net $request_carry Y stall_start_new_carry]

set accept_gate [spare nand2 $running]
set accept_true_gate [spare inv $running]
set accept_carry [spare buf $running]
join_pin $accept_gate A $start_new_far
join_pin $accept_gate B $running_n
set start_refused [new_net $accept_gate Y stall_start_refused]
join_pin $accept_true_gate A $start_refused
set start_accepted_near [new_net $accept_true_gate Y stall_start_accepted]
join_pin $accept_carry A $start_accepted_near
set start_accepted [new_net $accept_carry Y stall_start_accepted_carry]

# Build the flag next to the kernel port
# The flag stores stream_stalled: next = core reset released and (set or (flag and no accepted start)),
# where set = valid_seen and not ready_seen.
set flag [spare flop $valid_seen clk]
set ready_gate [spare inv $flag]
set set_gate [spare nor2 $flag]
set keep_gate [spare aoi21 $flag]
set next_gate [spare mux $flag]

join_pin $ready_gate A $ready_seen_n
set ready_true [new_net $ready_gate Y stall_ready_seen]
join_pin $set_gate A $valid_seen_n
join_pin $set_gate B $ready_true
set stall_set [new_net $set_gate Y stall_set]

set flag_n [pin_net $flag QN]
join_pin $keep_gate A1 $flag_n
join_pin $keep_gate A2 [tie_high $keep_gate]
join_pin $keep_gate B $start_accepted
set stall_keep [new_net $keep_gate Y stall_keep]

set core_reset [tap $core_reset_root 1 $next_gate]
join_pin $next_gate A1 $core_reset
join_pin $next_gate A2 $stall_set
join_pin $next_gate B1 $core_reset
join_pin $next_gate B2 $stall_keep
join_pin $flag D [new_net $next_gate Y stall_next]

# Carry the flag to the aclk sampling flop
# The flag's QN drives the keep gate and a spare buffer beside it, and the buffer drives the long wire to the
# sampling flop near the read data, which QN alone could not at SS. The sampling flop stores the inverse, so
# its QN is status_stalled. Both flops keep their QN on the next flop's SI, so the scan chains stay as they are.
set carry [spare buf $flag]
join_pin $carry A $flag_n
set sample [spare flop $read_data aclk]
join_pin $sample D [new_net $carry Y stall_carry]
set crossing_pin [$sample getName]/D
set crossing_margin 0.0

# Enter bit 4 of the read data
# Under the STATUS select the old bit is 0, so the new bit is the old one ORed with select and status_stalled,
# an AO22 with its second pair on the tie-high net.
set read_gate [spare mux $read_data]
set status_select [tap $status_select_root 1 $read_gate]
set old_bit [pin_net $read_data D]
join_pin $read_gate A1 $status_select
join_pin $read_gate A2 [pin_net $sample QN]
join_pin $read_gate B1 $old_bit
join_pin $read_gate B2 [tie_high $read_gate]
join_pin $read_data D [new_net $read_gate Y stall_read_data]
