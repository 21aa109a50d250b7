# Sourced by the timer sessions of make check-views-separate through TIMER_HOOK.
# The router's timer by default (set_joint_inputs 1) counts the inputs of a gate that carry one signal as
# switching together, which shortens their least delay. Its model writer applies that on paths where its flat
# timing does not, so this hook times every input on its own in the sessions that write and read back a model.
set_joint_inputs 0
