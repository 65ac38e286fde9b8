// Bond pad, a plain metal square with no logic.
module bondpad_70x70 (
    inout wire pad
);

endmodule
