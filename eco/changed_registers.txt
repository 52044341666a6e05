# registers whose logic the patch changes; the new registers are found by name
u_status.batch_count_q[*]
u_csr.r_data_q[8]
