/^      result_mantissa <= step_mantissa;$/d
/^      root_factor_half <= step_half;$/{
n
a\    if (1'b1) begin\n      result_mantissa <= step_mantissa;\n    end
}
