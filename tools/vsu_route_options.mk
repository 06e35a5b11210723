# The top's tree also takes BUFx8 and BUFx10. On BUFx12 alone the builder balanced in whole
# stages of about 35 ps, and the drain stations' clock-gated groups, a gate and a buffer deeper
# than a leaf, clocked up to 45 ps after the slices' mean once routed, over the dr_ hold budget.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 30
