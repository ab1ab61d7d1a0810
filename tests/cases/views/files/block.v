module block; endmodule
