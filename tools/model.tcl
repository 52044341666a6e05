# timer settings of the timing-model session in scripts/views_model.tcl

# laypnr times the inputs of a gate that carry one signal as switching together, and the sign-off's
# timer takes them one at a time. On the reset synchronizer's OA222, whose B2 and C2 share one net,
# that gave the model 8 ps less hold at s_axil_wready than the block has at sign-off
set_joint_inputs 0
