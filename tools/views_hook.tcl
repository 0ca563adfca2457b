# Inputs of a gate that carry one signal are timed one by one, as sign-off's
# timer does. Timed together, a load enable and its inverted copy into one
# a22oi made the demod inputs' hold 41 ps worse in the slow view than flat.
set_joint_inputs 0
