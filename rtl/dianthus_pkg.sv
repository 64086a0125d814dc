// Dianthus shared types

package dianthus_pkg;

  typedef enum logic [1:0] {
    END_DROP = 0,
    END_FRAME0 = 1,
    END_MATCH = 2,
    END_CLOSE = 3
  } end_kind_t;

  // End descriptor
  typedef struct packed {
    end_kind_t   kind;
    logic        wpar;
    logic        tpar;
    logic [15:0] tag;
    logic        close_before;
    logic        close_after;
    logic        incomplete;
    logic        has_result;
  } end_t;

endpackage
