# Registers that the clock gate leaves equal, held equal and shared by both lanes
cd lane_clock

# Queue, written on the ungated clock
equiv_add u_miter.u_original.queue_data[0] u_miter.u_mutant.queue_data[0]
equiv_add u_miter.u_original.queue_data[1] u_miter.u_mutant.queue_data[1]
equiv_add u_miter.u_original.queue_data[2] u_miter.u_mutant.queue_data[2]
equiv_add u_miter.u_original.queue_data[3] u_miter.u_mutant.queue_data[3]
equiv_add u_miter.u_original.queue_ctrl[0] u_miter.u_mutant.queue_ctrl[0]
equiv_add u_miter.u_original.queue_ctrl[1] u_miter.u_mutant.queue_ctrl[1]
equiv_add u_miter.u_original.queue_ctrl[2] u_miter.u_mutant.queue_ctrl[2]
equiv_add u_miter.u_original.queue_ctrl[3] u_miter.u_mutant.queue_ctrl[3]
equiv_add u_miter.u_original.write_pointer u_miter.u_mutant.write_pointer
equiv_add u_miter.u_original.held_q u_miter.u_mutant.held_q
equiv_add u_miter.u_original.room_q u_miter.u_mutant.room_q

# Gated stage registers that a stopped lane holds at their start values
equiv_add u_miter.u_original.read_pointer u_miter.u_mutant.read_pointer
equiv_add u_miter.u_original.read_select u_miter.u_mutant.read_select
equiv_add u_miter.u_original.slot_sync u_miter.u_mutant.slot_sync
equiv_add u_miter.u_original.slot_state u_miter.u_mutant.slot_state
equiv_add u_miter.u_original.slot_skip u_miter.u_mutant.slot_skip
equiv_add u_miter.u_original.slot_payload u_miter.u_mutant.slot_payload
equiv_add u_miter.u_original.slot_diag u_miter.u_mutant.slot_diag
equiv_add u_miter.u_original.position u_miter.u_mutant.position
equiv_add u_miter.u_original.scrambler u_miter.u_mutant.scrambler
equiv_add u_miter.u_original.crc_shifted u_miter.u_mutant.crc_shifted
equiv_add u_miter.u_original.scrambled_valid u_miter.u_mutant.scrambled_valid
equiv_add u_miter.u_original.disparity u_miter.u_mutant.disparity
equiv_add u_miter.u_original.skid_valid u_miter.u_mutant.skid_valid
equiv_add u_miter.u_original.skid_data u_miter.u_mutant.skid_data
equiv_add u_miter.u_original.out_valid u_miter.u_mutant.out_valid
equiv_add u_miter.u_original.took u_miter.u_mutant.took

cd ..
