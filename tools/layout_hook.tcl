# Router settings of the layout flow

# Leave crosstalk to sign-off. The router's own noise cures added 26,000 to
# 31,000 buffers at the top, which no limit asks for.
set_signoff_parts -noise_cures 0
