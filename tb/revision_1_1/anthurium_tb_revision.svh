localparam int REVISION_BIT = 0;              // bit of the case files' status words
localparam string REVISION_NAME = "release 1.1";
