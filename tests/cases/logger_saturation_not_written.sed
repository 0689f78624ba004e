# file: rtl/cte_logger.v
# expect: flag
# The saturation flags take the shared incrementer's all-ones result in every cycle without a write to their own
# counter, and hold in the cycle with one.
s/^\( *\)if (written)$/\1if (!written)/
