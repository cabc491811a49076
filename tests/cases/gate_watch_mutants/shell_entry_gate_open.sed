# the first entry of the lane's triangle buffer clocked at every edge of the lane
/^    dmm_icg u_entry_gate (/,/^    );/s/^      \.enable(rst | (push & (buffer_write == 1'(index)))),$/      .enable(rst | (index == 0) | (push \& (buffer_write == 1'(index)))),/
