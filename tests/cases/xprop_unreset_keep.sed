# the output slice's keep and last registers lose their reset
/out_keep <= '0;/d
/out_last <= 1'b0;/d
