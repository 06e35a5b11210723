# clock tree: one buffer size, and a skew bound so that the builder does not
# spend skew on timing
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 30

# a detailed route that has not closed in half an hour stops with what is left
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -droute_time_limit 1800 -drc_report_iter_step 5 -verbose 1
