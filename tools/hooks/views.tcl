# Timing views: inputs of a gate that carry one signal are timed one by one, as sign-off and the
# views' check read them. By default the layout tool times them as switching together, which made
# the early delays of such gates up to 20 ps shorter than sign-off's, and the views' hold arcs of the
# neighbour inputs up to 23.5 ps pessimistic (runs/tile_model_check_2.rst).
set_joint_inputs 0
