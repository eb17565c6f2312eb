# laypnr settings before global route

# Turn off laypnr's cures of nets that switching neighbours may throw. No
# limit asks for them, and at the top the repair after global route put
# 44,513 buffers on 36,997 nets into and over the partitions for them.
set_signoff_parts -noise_cures 0
