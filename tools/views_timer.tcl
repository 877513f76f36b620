# laypnr times the inputs of a gate that switch together as one event, which
# the sign-off timer does not. The views are written as sign-off times the
# block: with joint inputs the Liberty models read up to 16 ps (SS) from flat
# timing in sta, without them within 6 ps.
set_joint_inputs 0
