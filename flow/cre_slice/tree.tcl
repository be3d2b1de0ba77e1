# Rail slice tree edits

# Drive each staging macro's clock pins from a buffer of its own
attach_macro_clocks BUFx12f_ASAP7_75t_L
