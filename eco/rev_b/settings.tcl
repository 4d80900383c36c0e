# PATCH

set patched_bits {6 8 9}                ;# read-data bits that revision B changes
set nand2 NAND2x1_ASAP7_75t_R
set nor2 NOR2x1_ASAP7_75t_R
set inv INVx1_ASAP7_75t_R
set ao21 AO21x1_ASAP7_75t_R
set oa21 OA21x2_ASAP7_75t_R
set buffer BUFx12f_ASAP7_75t_R
set flop_master SDFHx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set buffer_span 40.0                    ;# um of stall wire for each spare buffer
set delay_buffer BUFx4_ASAP7_75t_R
set ready_delay_buffers 2               ;# on m_res_tready, for hold at FF

# The ECO and the patch are timed against the sign-off bounds.
set spare_patch_reserve 0
