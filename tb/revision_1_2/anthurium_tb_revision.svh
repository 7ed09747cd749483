localparam int REVISION_BIT = 1;              // bit of the case files' status words
localparam string REVISION_NAME = "revision 1.2";
